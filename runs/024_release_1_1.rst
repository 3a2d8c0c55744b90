Runs 024 and 025: release 1.1, the output-status ECO on the release 1.0.1 top
=============================================================================

Release 1.1 adds ``OUTPUT_STATUS`` to the release 1.0.1 top as a functional
ECO. Run 024 built release 1.0.1 from a clean checkout, signed off both
levels with ``--record`` and ``--release``, applied the ECO to the final top
and signed it off with ``--record``; flat timing on its layout missed by
0.039 ns at one register. Run 025, in the same checkout, redid the ECO from
its skew stage with the fix for that miss, signed it off with ``--record``
and ``--release``, ran the own checks on its top and wrote the hand-off from
its database.

How it ran
----------

A fresh clone of commit ``961b85c`` with an empty ``build/`` built both
levels with ``make -j2 finish-beam views-beam finish-top views-top`` in
1 h 44 min. Its final netlists and DEF files equal run 022's line for line,
so the ECO starts from the release 1.0.1 top. While it ran, the ECO stages
were brought to their final form on a copy of run 022's build. The clone was
then brought to each later commit with ``git pull``, and ``make`` reran only
the stages whose inputs had changed, by their content stamps; no base stage
ran twice. In the order they ran:

::

  make -j2 finish-beam views-beam finish-top views-top     (commit 961b85c)
  make -j2 signoff-beam signoff-top SIGNOFF_ARGS=--record SIGNOFF_JOBS=5
                                         (the top's run was stopped, see below)
  make signoff-top SIGNOFF_ARGS=--record SIGNOFF_JOBS=6
  make release-mltc_beam SIGNOFF_JOBS=5
  make release-mltc_top SIGNOFF_JOBS=5
  make eco-output-status                                     (commit 9dbc3ac)
  make signoff-eco SIGNOFF_ARGS=--record SIGNOFF_JOBS=6     (stopped, six open nets)
  make eco-output-status                                     (commit e69fe36)
  make signoff-eco SIGNOFF_ARGS=--record SIGNOFF_JOBS=6
  make -k check-cells check-floorplan check-xcheck check-scan-final-beam \
    check-scan-final-top own-checks test-negative test-negative-checks
  make -k <the ECO's own checks> TOP_BUILD=build/eco/output_status \
    OWN_CHECKS=build/own_checks/output_status
  make -k handoff test-handoff-negative handoff-model-check
                                                            run 025:
  make eco-output-status                                     (commit 78b93df)
  make signoff-eco SIGNOFF_ARGS=--record SIGNOFF_JOBS=6
  make -k <the ECO's own checks> TOP_BUILD=build/eco/output_status \
    OWN_CHECKS=build/own_checks/output_status
  make release-mltc_top_output_status SIGNOFF_JOBS=6
  make -k handoff test-handoff-negative handoff-model-check

These are the targets that ``make signoff SIGNOFF_ARGS=--record`` and
``make release`` run. They ran one by one so that the two levels could be
signed off while the ECO stages were still being written. The first
sign-off of the top ran beside the partition's (``make -j2 signoff-beam
signoff-top``), and its LVS stopped with an error: it reads the partition's
sign-off report, whose folder the partition's own run had emptied. That run
was stopped and the top signed off again after the partition. ``make
signoff`` now signs off the partition before both tops.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--record``
     - ``--release``
   * - ``mltc_beam``
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (30)
   * - ``mltc_top``
     - SIGNOFF PASS (30)
     - SIGNOFF PASS (31)
   * - ``mltc_top_output_status``, run 024
     - SIGNOFF PASS (31)
     - not run
   * - ``mltc_top_output_status``, run 025
     - SIGNOFF PASS (31)
     - SIGNOFF PASS (32)

The partition and the top of release 1.0.1 give the figures of run 022:
partition setup +0.136 ns and hold +0.056 ns, top setup +0.342 ns and hold
+0.063 ns, and ``runs/signoff.csv`` did not change for them.

The partition's timing model
----------------------------

Run 022 left the partition's model 0.033 ns optimistic for the setup of
``scan_in[0]`` to ``scan_in[3]`` at slow, and 0.024 ns pessimistic for their
hold. Both sides of the check were timed again on run 022's views, path by
path through ``u_beam2/scan_in[2]``:

::

  model side:  input external delay 4.3475 from u_join.admit_data[103]_reg/CLK at 3.0714 ns
  flat side:   input external delay 4.3475 from u_beam2/u_vectoring.y[13]_reg/CLK at 3.0956 ns

The path starts at the top's input port ``scan_in[10]``. The top's
constraints count its port budgets from the register nearest the mean clock
arrival (``at_mean_arrival``). With the model, as in the top's sign-off,
that register is one of the top's; flat, the partitions' registers count
too, and the choice fell on a partition register 0.024 ns later. Every path
from a top input port then started 0.024 ns later on the flat side, which
read as 0.033 ns of setup optimism and 0.024 ns of hold pessimism at the
four scan inputs. The model's own arc was right: from the partition's pins,
the two sides agree within 0.010 ns on that path.

``scripts/timing/model_check.tcl`` now keeps the registers that the model
side chose (``model_check_CORNER_reference.txt``) and has the flat side
count from the same ones. A flat side without that file fails (hand-off
negative case 15). On run 022's views the slow check then passed, with
+0.013 ns (``in_data[26]``) to -0.087 ns (``in_tag[4]``) for input setup.

Largest difference of each model against flat timing in this run (ns,
positive is optimistic), by ``make handoff-model-check``:

.. list-table:: Model less flat timing, run 025 (ns, worst over the copies)
   :header-rows: 1

   * - check
     - partition, slow
     - partition, fast
     - top, slow
     - top, fast
   * - input setup
     - +0.013 to -0.088
     - +0.006 to -0.043
     - +0.017 to -0.026
     - +0.013 to -0.012
   * - input hold
     - -0.020 to -0.035
     - -0.011 to -0.022
     - -0.031 to -0.087
     - -0.019 to -0.052
   * - output, late arrival
     - -0.024 to -0.047
     - -0.012 to -0.027
     - -0.035 to -0.092
     - -0.020 to -0.054
   * - output, early arrival
     - +0.019 to -0.005
     - +0.008 to -0.007
     - +0.019 to -0.009
     - +0.014 to -0.001

All 854 comparisons of the partition's model and 832 of the top's lie
within the bounds at both corners; the top's model here is release 1.1's,
written from the ECO's database. Run 024's ECO top gave the same figures but
for the top model's early output at slow (+0.017 ns).

The ECO
-------

The stages of ``flow/make/eco.mk`` ran on the release 1.0.1 top. What
changed since run 023, and why:

- **Placement at the port.** The cone behind ``sc_ready``, the stall
  count's flag, its carry chain and its registers, now goes beside the port
  (55 cells). Pulled by its clear and read-back links, the stall counter had
  sat 2 mm from the port and missed setup by 1.6 ns after routing. Cones
  behind internal signals stay with the pulls: drawn to the start net with
  the least slack, the wait counter's flag went to one lane's FIFO.
- **Pins that trade nets.** Where synthesis swapped a mux's inputs and
  inverted its select, the two pins now trade their nets as they are. Moved
  one by one, the first took an APB data input's buffer chain with it and
  left the second 2.2 mm from the input buffer (85 pins trade).
- **New loads on start nets.** Far new loads, and new loads that take a
  start net past eight, hang on a buffer of their own beside the driver
  (137 start nets), since the start's nets are not repaired as a whole.
- **Repair before routing.** ``repair_design`` and ``repair_timing`` run on
  placement estimates with every start cell and every net that no added cell
  drives held by ``dont_touch``, so they work only on the edit's nets; no
  global route is loaded, where ``repair_timing`` crashed in run 015. Pin
  swaps, cloning and buffer removal are left out, since they would rewire
  held nets (ODB-0372). A start cell that ``repair_design`` sizes gets its
  size back. The slow setup at placement went from -4.06 ns to -0.07 ns.
- **Repair after routing, on the extraction.** Two rounds size added gates
  on the worst path of every endpoint that the ECO made worse and buffer
  weak added gates that drive long wires. The gate walk had stopped at the
  launching register's clock pin, so only paths from ports were sized. Start
  cells keep their size. No register is clocked later here: that broke the
  port-register skew, removal and hold in an earlier version.
- **A skew stage.** The wait counter's flag forms from the join's pop,
  4.3 ns into the cycle, and ripples through 15 bits of single-size gates.
  After the repair it missed setup by 0.26 ns. ``eco-skew`` puts four
  buffers ahead of its leaf, so its 15 registers move together, while their
  launched paths, hold, recovery and removal keep room; registers that
  capture from a port are left alone. The same stage gives each scan chain
  its original last flop back (the added flops go ahead of it), moves loads
  over eight on nets the edit joined to buffers of their own (the new flops'
  scan enables and resets had joined the nearest taps, up to 25 loads), and
  buffers added gates over the slew limit.

The ECO's own timing (``reports/*_timing.txt`` of each stage, OpenRCX
extraction, worst slack in ns):

::

  eco_start:           slow setup WNS  0.195   fast hold WNS 0.051   (the release 1.0.1 top)
  eco_place:           slow setup WNS -0.074   fast hold WNS 0.052   (placement estimates)
  eco_route:           slow setup WNS -0.966   fast hold WNS 0.050
  eco_repair2_before:  slow setup WNS -0.263   fast hold WNS 0.050
  final (run 024):     slow setup WNS -0.040   fast hold WNS 0.049
  final (run 025):     slow setup WNS  0.096   fast hold WNS 0.049

Stage times in run 024: synthesis 15 s, change set 21 s, placement and
repair 101 s, routing 60 min, two repair rounds with their routing 36 min,
skew 6 min, fill and GDS 39 s, views 28 s. Routing shared the machine with
two sign-off runs.

Run 024's ECO went through two layouts. The first (commit ``9dbc3ac``)
restitched the scan chains without listing the restitched nets for the
router, and sign-off found six open nets (``parasitics``, ``routing`` and
``lvs`` failed); that run was stopped. The second (commit ``e69fe36``) gave
SIGNOFF PASS with ``--record`` (31 checks, setup +0.107 ns, hold
+0.065 ns), and every own check on its top passed but flat timing, which
missed setup by 0.039 ns at one endpoint of the output stage
(``top_only``, slow, function). No cell of that path had changed: it ran
from +0.195 ns at the start, and the new wires beside the spine's nets had
added coupling (1,157 untouched nets gained over 10% of capacitance in an
earlier trial, 11.7 pF in all). The sign-off command, with its own
extraction, read the same path at +0.107 ns; the ECO's STA and the flat
check read the release 1.0.1 top 0.147 ns more pessimistic on it than the
sign-off command does, and that difference was not traced.

Run 025 added to the skew stage one buffer ahead of the clock pin of each
start register that the edit took under the setup goal, where its hold,
its launched paths and the skew at the port registers keep room, as the
base ECO clocks its late registers. Four registers of the output stage
(``sc_data[67]``, ``[83]``, ``[86]``, ``[94]``) qualify, four of the six
that the base ECO already clocks later by one buffer; the ``[frozen]`` table
names them.

.. list-table:: The ECO against the release 1.0.1 top, as the frozen check counts it
   :header-rows: 1

   * - figure
     - count
     - goal
   * - cells added
     - 770 (run 024: 766)
     - at most 830
   * - cells removed
     - 296
     - at most 330
   * - cells resized
     - 0
     - at most 0
   * - start cells moved
     - 0
     - no goal; ``[frozen]`` placement keeps them
   * - nets rerouted
     - 1,931 (run 024: 1,923)
     - at most 2,100

``[frozen]`` keeps ports, pins, pin order, outline, the placement of every
start cell and the clock tree. It excepts, with its reason, the new
registers and their clock buffers by pattern (``u_status.stall_count*``,
``u_status.wait_count*``, ``u_status.stall_sticky*``,
``eco_output_status_leaf*``, ``eco_output_status_delay*``) and the 296 base
gates that the change set removes, by name, as
``flow/eco/output_status/frozen_table.py`` writes them; ``eco-compare``
fails when the table in the configuration differs from the one that the
ECO's removed cells give.

Sign-off of run 025's ECO, from ``build/signoff/mltc_top_output_status/report.json``:
setup +0.243 ns at slow (``skid_valid`` to ``sc_data[83]``), hold +0.065 ns
at fast, 770 cells added, static IR drop 0.40% (VDD) and 0.15% (VSS),
167.6 mW on the workload, 0 DRC, clean LVS and antennas, the patched
bench, coverage (100% lines and branches), mutants (86.7%, control 90%)
and gate-level simulation passing, and equivalence with the patched
synthesis.

Own checks on run 025's ECO top (``make -k`` of the ECO's own checks with
``TOP_BUILD=build/eco/output_status``), all passing:

.. list-table:: Flat timing on the ECO's top, worst slack by group (ns)
   :header-rows: 1

   * - group
     - func, slow, setup
     - func, fast, hold
     - shift, slow, setup
     - shift, fast, hold
   * - inside
     - +0.145
     - +0.031
     - +41.449
     - +0.031
   * - top_to_partition
     - +0.734
     - +0.192
     - +21.386
     - +0.192
   * - partition_to_top
     - +0.523
     - +0.329
     - +21.175
     - +0.329
   * - top_only
     - +0.096
     - +0.049
     - +6.687
     - +0.049

All 32 scan crossings are timed in shift (worst hold into a partition
+0.206 ns, out of one +0.602 ns). Skew at the port registers: top 0.334 ns,
flat 0.204 ns at slow (limit 0.5 ns); inter-level clock offset -0.012 ns at
slow over all copies, worst copy ``u_beam1`` -0.041 ns (limit 0.05 ns), and
-0.034 ns at fast. Hold buffers 892, 1.96% of cell area (none added by the
ECO). Approved cells on the ECO's netlist, database and GDS. Scan shift
through all 20 chains of the ECO's final netlist, with chains 17 and 18
now 912 and 914 flops. The floorplan check on the final database. In run
024 the same checks passed on the release 1.0.1 top (flat timing as in run
022), and on run 024's ECO top all but flat timing, as above.

What stays open
---------------

- Release 1.1 was built by the targets of ``make signoff`` and ``make
  release`` one at a time in one clean checkout, while the ECO stages were
  still being written, and not by a single ``make signoff`` from a clean
  checkout of the release commit.
- The ECO's STA and the flat check read the release 1.0.1 top 0.147 ns more
  pessimistic than the sign-off command on the same path; not traced.
- The ECO's placement estimates read its long new wires up to 0.9 ns faster
  than the routed extraction.
- ``repair_timing`` still crashes on the routed top (run 015); the ECO uses
  it only before routing, with every start cell and start net held.
- ``u_beam2``'s clock pin sees a 0.214 ns edge at slow, beyond the partition
  model's clock table (0.16 ns).
