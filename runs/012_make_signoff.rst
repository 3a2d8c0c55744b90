Run 012: make signoff from a clean checkout
===========================================

``make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` was run in a fresh
clone with an empty ``build/``. The partition's stages through detailed
routing ran at commit ``7af055f``, and the clone was then brought to
``ba3aaeb``, which added the ECO, the top's floorplan for routing and the
ordering of ``make signoff``. No stage input of the partition changed between
the two, so its stamps stood. Everything else, the top included, ran at
``ba3aaeb``. The run took about 2 h 10 min on up to 15 cores.

Both levels reached GDS and a verdict:

::

  SIGNOFF PASS mltc_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL mltc_top (not signed off): 27 passed; failed: structure, crossings, slack; not applicable: frozen, rebuilt, faults, record

The top's failures were these:

::

  FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
  FAIL  crossings    fail unlisted/func: 83 crossings with no [[crossing]] entry: presetn (asynchronous) to u_pclk_reset.second_stage_reg (pclk), ...
  FAIL  slack        fail setup/func/slow_1p08V_125C: -0.38927 ns (at least 0), sc_ready to u_output_stage.sc_data[104]_reg/D; 39 of 6025 endpoints miss
                     fail hold/func/fast_1p32V_m40C: -0.017294 ns (at least 0), u_merger.beat_data[67]_reg/Q to u_merger.u_buffer_high.u_macro/A_DIN[3]; 6 of 6020 endpoints miss
                     fail recovery/shift/slow_1p08V_125C: -1.1899 ns (at least 0), rst_n to u_status.firing_count[37]_reg/RESET_B; 202 of 396 endpoints miss
                     fail setup/shift/slow_1p08V_125C: -0.62112 ns (at least 0), rst_n to u_beam3/rst_n; 3 of 6026 endpoints miss

The first two are configuration: the two byte-address bits are ignored by
design, and the top's crossings had no entries. The shift-mode misses come
from test_mode handing the raw resets to every flop. All three were mended in
the configuration and constraints (commit ``44a4b9e``), and
``signoff run --only slack,structure,crossings,sdc,exceptions,constrained``
at commit ``057256f`` on this same layout then gave:

::

  PASS  structure    7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  OPEN  slack        33 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.38927 ns ... [open: ...]
          fail hold/func/fast_1p32V_m40C: -0.017294 ns ... [open: ...]
          fail hold/shift/fast_1p32V_m40C: -0.017307 ns ... [open: ...]
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed The setup miss sits on ``sc_ready`` into the
output stage's 128 load enables, a path that global routing read with slack
and detailed routing 0.56 ns slower. The hold miss is on six merger macro
inputs.

DRC (2,295 s) and LVS pass at the top with the partitions as black boxes
checked in their own run, as do antennas, the grid, IR drop (0.39%, limit
1%), power (166.5 mW, of which 138.5 mW are the four partitions at their own
run's 34.5 mW) and the function checks.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mltc_beam``
     - ``mltc_top``
   * - verdict
     - PASS
     - FAIL
   * - setup, slow, func (ns)
     - +0.136
     - -0.389
   * - hold, fast, func (ns)
     - +0.056
     - -0.017
   * - cells placed
     - 22,159
     - 14,625
   * - die (um)
     - 1,474.56 x 979.02
     - 3,561.12 x 2,373.84
   * - hold buffers, share of cell area
     - 352, 0.61%
     - 756, 1.71%
   * - clock latency, port skew, slow (ns)
     - 2.00, 0.18
     - 2.65, 0.11
   * - IR drop
     - 0.20%
     - 0.39%
   * - DRC, LVS
     - clean
     - clean

The own checks ran after the sign-off runs. The approved-list check passed on
both levels' netlists, databases and GDS, and the hold-buffer check, the
scan shift simulation of both levels, the reset X-check, the floorplan check
and all 18 negative tests passed. The partition's port skew was 0.181, 0.110
and 0.068 ns at the slow, typical and fast corners (limit 0.5 ns). Flat
timing across both levels read:

::

  group                endpoints   WNS (ns)   TNS (ns)  violating
  inside                   27176      0.145      0.000          0     (slow, setup)
  top_to_partition          1028      1.076      0.000          0
  partition_to_top           151      0.613      0.000          0
  top_only                  6187     -0.686    -20.962         58
  inside                   27176      0.031      0.000          0     (fast, hold)
  top_to_partition          1028      0.087      0.000          0
  partition_to_top           151      0.414      0.000          0
  top_only                  6176     -0.033     -0.260         23

The flat run reads the top's port paths worse than sign-off, since its port
budgets count from the mean over every register, the partitions' included
(2.802 against 2.651 ns). The top's port-skew check and flat timing also
failed because they took the two unread address ports for unannotated
drivers. That was a fault of the check, mended in commit ``91723d6``; the
top's port skew then reads 0.328 ns at the slow corner (limit 0.5 ns).
