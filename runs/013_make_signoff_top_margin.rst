Run 013: make signoff with the top's wider repair margin and ECO
================================================================

``make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` was run in a second
fresh clone at commit ``af34137``, which repairs the top's setup to 0.4 ns
before routing, runs the ECO stage on the top too, and carries the crossing
list and shift constraints of run 012's follow-up. The clone took
``build/tech``, ``build/beam`` and the top's synthesis and floorplan from run
012, whose inputs are unchanged, and the stamps confirmed each of them. The
top's placement and everything after it ran afresh, as did both sign-off
runs. The own checks ran from commit ``91723d6``, pulled while the top was
being built, which mends the annotation parser for ports that reach no cell.
The run took 1 h 18 min.

::

  SIGNOFF PASS mltc_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN mltc_top (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, faults, record
  OPEN  slack  fail setup/func/slow_1p08V_125C: -0.089241 ns (at least 0), u_output_stage.skid_valid_reg/Q to
               u_output_stage.skid_data[66]_reg/D; 4 of 6025 endpoints miss, by 0.2468 ns in all

The wider margin moved the worst path. ``sc_ready`` now meets setup, and the
last four misses run from the output stage's skid flag in the east strip to
the merger's ready logic in the spine and back to the skid data, through
eleven wire buffers. Hold is met at every corner (+0.008 ns at the fast
corner): the ECO put 134 buffers on 71 endpoints.

.. list-table::
   :header-rows: 1

   * - figure
     - run 012
     - this run
   * - top verdict
     - FAIL
     - OPEN
   * - setup, slow, func (ns)
     - -0.389 on 39 endpoints
     - -0.089 on 4 endpoints
   * - hold, fast (ns)
     - -0.017 on 6 endpoints
     - +0.008
   * - placed cells
     - 14,625
     - 14,766
   * - hold buffers, share of cell area
     - 756, 1.71%
     - 898, 2.02%
   * - port skew, slow, own check (ns)
     - 0.328
     - 0.331
   * - power, IR drop
     - 166.5 mW, 0.39%
     - 166.5 mW, 0.39%
   * - DRC, LVS
     - clean
     - clean

Every own check passed except flat timing. The approved-list check passed on
both levels' netlists, databases and GDS, the hold-buffer check (0.61% and
2.02%), port skew at all three corners of both levels (worst 0.331 ns), the
scan shift simulation of all 24 chains, the reset X-check, the floorplan
checks and the 18 negative tests. Flat timing read:

::

  group                endpoints   WNS (ns)   TNS (ns)  violating
  inside                   27176      0.145      0.000          0     (slow, setup)
  top_to_partition          1028      1.092      0.000          0
  partition_to_top           151      0.585      0.000          0
  top_only                  6187     -0.252     -6.465         61
  inside                   27176      0.031      0.000          0     (fast, hold)
  top_to_partition          1028      0.097      0.000          0
  partition_to_top           151      0.409      0.000          0
  top_only                  6176     -0.007     -0.015          3

Flat timing reads the top's own paths worse than sign-off: its port budgets
count from the mean over both levels' registers (0.15 ns later than the
top's own), and its three hold misses of at most 7 ps sit where sign-off,
with the partitions as timing views, reads +0.008 ns.

The four setup misses were then taken on by a skew step in the ECO stage
(commit ``2610e02``): each register still short of setup after routing gets
one ``sg13g2_buf_4`` ahead of its clock pin, where its hold keeps 0.1 ns and
the paths it launches 0.2 ns of room. On a copy of this run's routed top the
step clocked 50 registers later, and
``signoff run --only slack,clocks,electrical`` on the result gave:

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  figures: period_ns=8.695 setup_slack_ns=0.032287 hold_slack_ns=0.008342

Two earlier tries of the step are not kept: one crashed in OpenSTA, because
it held path objects across buffer insertions, and one required the full
0.4 ns setup margin on the launch paths and left five registers unskewed
(-0.035 ns).
