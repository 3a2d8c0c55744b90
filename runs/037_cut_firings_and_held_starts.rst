Run 037: cut firings, starts held at a stop, and the top laid out again
=====================================================================

The top was built again from its sources with two mends of the slip
mechanism, and the partition was rebuilt unchanged.

* A lane whose source cut a firing in its first lines and went on with the
  next firing was joined one firing ahead for good. The framer dropped the
  early start, the lane discarded the whole next firing, and the counts of
  discarded samples then agreed within 512. No count can tell such a start
  from an extra one, so a firing start before four whole lines is now an
  unsure slip. It saturates the lane's count, and the lanes give up once the
  join has completed its firing.
* A firing start that sat in a framer's pin register or queue when the lanes
  stopped was cleared with the queue, and its firing was lost on every lane.
  The framer now keeps it as its next firing start, when the lanes stop and
  when its lane is dropped as a firing behind.
* The give-up with four starts at the FIFO heads showed that the join
  admitted the heads in the first cycle of the resynchronization. It now
  admits nothing while ``resync`` is set.

Before and after
----------------

Each case fails on the RTL of run 036 and passes after:

::

  cut_firing (top bench)
      before: ERROR cut_firing ...: segment 0 beat 4096 is extra: got tag 30 ...
      after:  BENCH PASS, 4,096 beats checked
  cut_1, cut_100, cut_256, cut_300 (make test-slips)
      before: SLIPS ERROR cycle 12571: the join admits lane 1 firing 3 sample 0 beside lane 0 firing 2 sample 0 (ALIGN)
      after:  SLIPS PASS, 20,480 samples admitted, firings 0, 1, 4, 5 and 6
  stop_start (make test-slips)
      before: SLIPS ERROR cycle 12493: firing start 1 admitted is lane 0 firing 2, expected firing 1
      after:  SLIPS PASS, 12,288 samples admitted, firings 0, 1 and 2

``cut_511`` to ``cut_3700``, ``cut_300_interval``, ``stop_start_late`` and
``stop_start_passed`` pass on both, as the specification says they should.
The first admission in a resynchronization showed only with the mends, in
``cut_1`` to ``cut_300``. ``make test-slips``: 49 cases pass, the known miss
``align_slip`` fails as listed, 4 of 4 negative cases caught. ``make
test-gating``: 46 pass, with the directed cases ``unsure_slip`` and
``start_at_stop`` and the top bench's ``cut_firing``. The sign-off command
allows twelve runs of a bench, so the top bench's lost-start and extra-start
cases are now the two segments of ``start_slips``.

Top layout
----------

The top was built from synthesis with the flow and sources of commit
``f9aaa9f``. Its ECO then ran three times on the same routed database, each
time with a cause found in the result, and the last layout is that of the
flow and sources of commit ``783a4bf``, whose stages up to routing equal the
first build's. The stages before the
ECO gave:

::

  cts: slow setup WNS 0.030 ns TNS 0.000 ns, hold WNS 0.110 ns TNS 0.000 ns
  route_global_repaired: slow setup WNS -0.412 ns TNS -1.097 ns, hold WNS 0.116 ns TNS 0.000 ns
  route: slow setup WNS -0.040 ns TNS -0.063 ns, hold WNS 0.023 ns TNS 0.000 ns

The worst path at global route ran from ``sc_ready`` to the output stall
counter in ``u_status``, which placement puts in the middle of the die,
2.2 mm from the ``sc_`` pins. A trial that moved the counter next to the
output stage after global placement read -0.556 ns at global route, with
the lane FIFOs' path to ``bf_ready`` worst, and was dropped.

.. list-table::
   :header-rows: 1

   * - ECO
     - flow setup / hold (ns)
     - result and change
   * - first
     - +0.036 / +0.050
     - Sign-off read sc_ready to ``u_status.stall_count[13]`` at
       -0.004 ns. The sign-off command takes the port budgets from another
       reference register than the flow, and that 4 ns path across the die
       read 0.065 ns worse. The ECO now clocks later the registers within
       0.10 ns of a miss (0.03 ns before), and passes over output ports in
       that list, which stopped the ECO. The flat check read the clock
       offsets at +0.004, +0.117 (``u_beam1``), +0.006 and +0.185 ns
       (``u_beam3``).
   * - second
     - +0.072 / +0.050
     - The ECO's balance read each partition's latency at a 0.12 ns clock
       edge, where its pin sees 0.03 to 0.05 ns, and legalization moved a
       resized feed away from its pin. It now reads the latency at the
       pin's edge, keeps the feeds in place, sizes its own balance buffers
       in a later round and measures every copy again on the routed wires.
       Offsets +0.004, -0.008, +0.006 and +0.038 ns, within 0.05 ns. The
       sign-off command passed every check but the mutants. Flat timing
       read -0.006 ns at the gating check of lane 0's framer gate, whose
       enable comes 1.8 mm from ``bf_valid[0]`` (sign-off +0.003 ns).
   * - third
     - +0.106 / +0.050
     - The ECO resizes cells on paths within the setup margin after its
       hold buffers. Flat timing +0.024 ns.

The third ECO's rounds:

::

  eco: u_beam0 clock offset -0.485 ns, -0.000 ns after 4 buffers, feed sg13g2_buf_4
  eco: u_beam3 clock offset -0.453 ns, -0.003 ns after 4 buffers, feed sg13g2_buf_8
  eco: u_beam3 clock offset 0.087 ns on the routed wires
  eco: u_beam3 clock offset 0.087 ns, 0.041 ns after 0 buffers, feed sg13g2_buf_8, eco_clock_balance6475 sg13g2_buf_8, ...
  eco: u_beam0 clock offset 0.002 ns on the routed wires
  eco: u_beam1 clock offset 0.011 ns on the routed wires
  eco: u_beam2 clock offset 0.008 ns on the routed wires
  eco: u_beam3 clock offset 0.034 ns on the routed wires
  eco: 2396 hold buffers in all, 17406 um2, 4.83% of cell area
  final: slow setup WNS 0.106 ns TNS 0.000 ns, hold WNS 0.067 ns TNS 0.000 ns
  final: fast setup WNS 2.626 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns
  final: cell area 360723 um2, 124645 instances

The ECO change also reran the partition's ECO, which gave the same
database and the same timing libraries, so its later stages were up to
date and its sign-off of run 036 stands.

Sign-off of the final layout
----------------------------

::

  PASS  slack        36 of 36 items passed
  PASS  electrical   19 of 19 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     4 of 4 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught (5 others proved equivalent, 1 set aside)
  PASS  goals        3 of 3 items passed
  SIGNOFF OPEN mltc_top (not signed off): 29 passed; open: mutants

Setup +0.048 ns, hold +0.050 ns, 167.98 mW on the workload (goal at most
172.70 mW), IR drop 0.38%, cell area 360,723 um2, 7,955 synthesized cells.
Coverage 741 of 747 lines and 267 of 270 branches. Mutants 24 of 30 and 18
of 20 in control. Survivors 0 and 18 are the ``tool:`` row of the pending
list, as in run 036. The new draw's survivors 29 (``discard`` stuck at 1 in
lane 2's queue append) and 97 (control) sit in lane 2's queue, which no run
of the top bench fills with the lanes going on afterwards, so they replace
run 036's survivor 32 in that row. 24 of 28 (85.7%) with the two set aside.
The first build of this run read -0.004 ns of setup at sign-off and the
second passed every check but the mutants.

Own checks of the final layout
------------------------------

::

  flat timing func slow setup: PASS   worst slack 0.024 ns
  flat timing func fast hold: PASS    worst slack 0.050 ns
  flat timing shift slow setup: PASS  worst slack 7.349 ns
  flat timing shift fast hold: PASS   worst slack 0.050 ns
  port skew beam slow: 0.259 ns, top slow: 0.354 ns, flat slow: 0.283 ns (limit 0.500 ns)
  inter-level clock offset slow: 0.013 ns (clk), u_beam0 0.001 ns, u_beam1 0.010 ns, u_beam2 0.007 ns, u_beam3 0.033 ns
  hold_buffers: 2396 hold buffers of 16634 cells, 4.83% (limit 10.0%)
  scan_shift: PASS mltc_top: 20 chains, 0 failed
  reset_xcheck: 2 passed, 0 failed
  check_cells: PASS (netlists, databases and GDS of both levels)
  check_floorplan: PASS (both levels and the final top)
  test-negative: 10 passed, test-negative-checks: 16 passed

``make test-negative-checks`` first stopped at its clean stand-in run,
whose flat timing failed the partition's core gating check by 0.029 ns. The
stand-in top still gave ``in_valid`` and ``wt_valid`` 30% of the period,
where the partition has given its enable ports 25% since its clock gate
came in. It now gives them 25%.

Hand-off
--------

``make handoff`` wrote and read back every view of both levels.
``make handoff-model-check``:

::

  top model check slow: PASS, 832 comparisons within the bounds (largest -0.081 ns, scan_out[14])
  top model check fast: PASS, 832 comparisons within the bounds
  FAIL slow input hold of in_valid: model 0.280 ns pessimistic at u_beam1 (4 copies outside the bounds)
  partition model check fast: PASS, 854 comparisons within the bounds

The partition's model misses at slow as in run 036, on the safe side.

Not run on this layout: ``--release``, one clean ``make signoff``, the power
over the interval, the flat power reading and the strap-end IR drop. The
partition's sign-off was not repeated, since its database and views came
out as in run 036.
