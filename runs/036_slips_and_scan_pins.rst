Run 036: lane slips, the weight table under rst_n, and the scan pins
====================================================================

The top was built again from its sources with three mends, and the
partition was rebuilt unchanged. Both were built from an empty build folder
stage by stage, in the order below, and the top's last build ran from
synthesis to its views in one ``make views-top``.

* A lane that loses or gains a firing start is a slip. The join stops the
  lanes, completes the firing it was admitting with zero samples and admits
  the lanes again at firing starts that they reach within 512 discarded
  samples of each other, the first marked as a frame start. The top bench
  gained ``missing_start``, ``extra_start`` and ``slip_reset``.
* ``table_read`` and ``table_request`` clear at a ``clk`` edge, so ``rst_n``
  between edges cannot move the weight table's enables or address.
* Every scan pin stands on the south edge, and the floorplan check holds
  the requirement's sides in a table of its own.

Before and after
----------------

Each new case fails on the RTL of the previous release and passes after:

::

  missing_start  before: beats of firings 4 to 6 join lane 1's firing k+1 with firing k; lanes 0, 2, 3 hold a firing
                 after:  BENCH PASS, 10,240 beats checked
  extra_start    before: every beat of firings 4 to 6 misaligned, ERROR_2 28
                 after:  BENCH PASS, 12,288 beats checked
  rst_n_at_table_write (make test-gating)
                 before: %Fatal ... A_MEN, A_WEN, A_REN or A_ADDR changed between rising clk edges with the macro selected
                 after:  PASS top rst_n_at_table_write ... no difference
  check_floorplan before: FAIL pin scan_in[0] on the west edge, wanted south (32 misses)
                 after:  PASS, 423 pins placed on their edges and layers, 0 misses

A review of the slip RTL with a bench that tags every sample with its firing
found six faults before the layout (rows SL-3 to SL-7 of the review table):
a slip while the join waits for credit, a second slip during the padding, a
slip as the lanes go on, saturating counts, a give-up that fired in every
pause between firings, and three gating cases whose text the change moved.
All but SL-7 are mended, and ``make test-slips`` runs the review's cases.

Top layout
----------

.. list-table::
   :header-rows: 1

   * - build
     - after
     - worst setup (ns)
     - worst hold (ns)
     - cause and change
   * - first
     - global route
     - -1.944
     - +0.130
     - The join found the largest of four 13-bit counts and then compared
       each with it, 9.9 ns of logic. Every pair is now compared at once.
   * - second
     - routed ECO
     - -0.309
     - +0.039
     - The ECO clocked ``skid_valid`` five buffers later for its port skew,
       and its path through the merger to ``sc_data`` then missed. The
       clock tree stage now delays both output valid registers, so that
       global routing's repair sees those paths.
   * - third
     - global route
     - -0.356
     - +0.117
     - The framers' count of discarded samples took its enable through the
       FIFO's read index (-0.36 ns), and the join's drop of a lane that is a
       firing behind put the FIFO heads on the path to ``bf_ready``
       (-0.54 ns in the fourth build). The count now reads registers alone,
       and the drop is registered.
   * - fifth
     - sign-off
     - +0.047
     - +0.050
     - The sign-off command's electrical check found the first buffer of
       ``table_clk_regs`` driving 16 sinks, and the reset check found an
       enum assignment that Icarus rejects. Tree nets above a fanout of 8
       are now split, and the assignment is an ``if``.
   * - sixth
     - sign-off
     - +0.083
     - +0.050
     - The electrical check found a 0.607 ns edge at ``A_DIN[7]`` of the
       merger's buffer macro (limit 0.595 ns). The ECO now buffers every
       macro input whose edge passes 90% of its limit, five of them here.
   * - seventh
     - final
     - +0.083
     - +0.050
     -

The sixth build's stages, which the seventh repeats up to its ECO:

::

  cts: slow setup WNS 0.121 ns TNS 0.000 ns, hold WNS 0.085 ns TNS 0.000 ns
  cts: 1 tree nets split to a fanout of 8
  route_global_repaired: slow setup WNS 0.158 ns TNS 0.000 ns, hold WNS 0.135 ns TNS 0.000 ns
  final: slow setup WNS 0.083 ns TNS 0.000 ns, hold WNS 0.157 ns TNS 0.000 ns
  final: fast setup WNS 2.660 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns
  final: cell area 353940 um2, 124363 instances

The seventh build's ECO and its result:

::

  eco: 5 macro inputs over 90% of their slew limit buffered
  final: slow setup WNS 0.083 ns TNS 0.000 ns, hold WNS 0.156 ns TNS 0.000 ns
  final: fast setup WNS 2.660 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns
  final: cell area 354015 um2, 124367 instances

The ECO's change reruns the partition's ECO, which gave the same database,
so its later stages were up to date. The partition's stages gave the figures of run 034 (setup +0.060 ns, hold
+0.098 ns, cell area 437,766 um2), and its sign-off with ``--record``
wrote the same figures to ``runs/signoff.csv``.

Sign-off of the seventh build
-----------------------------

::

  PASS  electrical   19 of 19 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught
  PASS  goals        3 of 3 items passed
  SIGNOFF OPEN mltc_top (not signed off): 29 passed; open: mutants

Setup +0.083 ns, hold +0.050 ns, 167.38 mW on the workload (goal at most
172.70 mW), IR drop 0.39% (VDD) and 0.16% (VSS), cell area 354,015 um2,
7,904 synthesized cells. Coverage 731 of 741 lines and 263 of 267 branches,
mutants 24 of 30 and 18 of 20 in control. The mutants row is the ``tool:``
row of the pending list. The partition gave SIGNOFF PASS with ``--record``.

Own checks of the seventh build
-------------------------------

::

  flat timing func slow setup: PASS   worst slack 0.060 ns
  flat timing func fast hold: PASS    worst slack 0.050 ns
  flat timing shift slow setup: PASS  worst slack 7.367 ns
  flat timing shift fast hold: PASS   worst slack 0.050 ns
  port skew top slow: 0.437 ns, flat slow: 0.306 ns (limit 0.500 ns)
  inter-level clock offset slow: u_beam0 -0.032 ns, u_beam1 -0.019 ns, u_beam2 0.006 ns, u_beam3 0.127 ns
  FAIL inter-level clock offset of clk at u_beam3 is 0.127 ns, beyond 0.050 ns
  1746 hold buffers of 15871 cells, 3.58% (limit 10.0%)
  scan_shift: PASS mltc_top: 20 chains, 0 failed
  reset_xcheck: 2 passed, 0 failed
  check_cells: PASS (netlists, databases and GDS of both levels)
  check_floorplan: PASS (both levels and the final top)

The clock offset of ``u_beam3`` misses its target. The ECO balances each
copy's clock pin by the partition's mean register latency, and its second
round read every copy within 0.010 ns (``u_beam3`` +0.004 ns). The flat
reading of the routed result gives +0.127 ns at that copy, and the fifth
build, whose ECO read the same, gave +0.094 ns at ``u_beam2`` and +0.071 ns
at ``u_beam3``. Each ECO round also starts from offsets of -0.23 to
-0.34 ns on the routed wires of the round before. The cause was not
traced.

Hand-off
--------

``make handoff`` wrote and read back every view of both levels, and checked
each GDS against the GDS that was signed off. ``make handoff-model-check``:

::

  top model check slow: PASS, 832 comparisons within the bounds (largest -0.083 ns, scan_out[14])
  top model check fast: PASS, 832 comparisons within the bounds
  FAIL slow input hold of in_valid: model 0.279 ns pessimistic at u_beam1 (4 copies outside the bounds)
  partition model check fast: PASS, 854 comparisons within the bounds

``in_valid`` feeds the enable of ``u_gate_core``, so its hold check is a
gating check of the clock gate. The model reads it 0.279 ns pessimistic
against the 0.150 ns bound, on the safe side. Not traced.

Not run on this layout: ``--release``, one clean ``make signoff``, the power
over the interval, the flat power reading and the strap-end IR drop.
