Run 005: partition RTL for placed timing
========================================

Run 002 left the partition 0.26 ns short after placement, and global routing
after the clock tree took it to about -1.05 ns. The worst paths sat in three
places of the RTL, which were changed without changing the function or the
latency of 40 cycles.

- The weighting stage's first multiply formed 20 x 8 partial products of the
  rotated sample in one cycle (about 7.9 ns). It now multiplies by four 4-bit
  slices of the compensated weight, and the second stage adds them in pairs.
  The rounding constant moved into the new sample's product, so the third
  stage still adds three operands.
- The vectoring CORDIC's 4-bit iteration count drove a 24-bit barrel shifter
  and the add or subtract in one cycle, and about 1.6 ns went into
  buffering it to 48 selects. A one-hot step register, held twice, now drives
  the shift selects of x and y separately, and the sign of y has its own
  flop.
- The stored-lines flag and the port A read enable are decided from the
  registered counters, so the input pins only choose between a firing start
  and the counted position.

Each change was timed on the synthesized netlist with ideal wires, then all
three together after placement (``make place-beam`` in a separate build
folder, 4 threads).

.. list-table::
   :header-rows: 1

   * - path, synthesized netlist
     - arrival before (ns)
     - arrival after (ns)
   * - weighting stage 1
     - 6.99
     - 6.28
   * - vectoring iteration
     - 7.08
     - 6.16
   * - stored-lines flag
     - 7.62
     - 6.28
   * - port A address and enable
     - 6.70
     - 6.39

.. list-table::
   :header-rows: 1

   * - after placement
     - run 002
     - this run
     - binary shift select instead of one-hot
   * - WNS (ns)
     - -0.255
     - +0.055
     - -0.169
   * - TNS (ns)
     - -0.335
     - 0
     - -0.169
   * - cells after synthesis
     - 18,122
     - 18,530
     - 18,202
   * - partition outline (um)
     - 1,474.56 x 963.90
     - 1,474.56 x 979.02
     - 1,474.56 x 971.46

The one-hot select costs about 330 cells, and the binary copy that costs 80
misses by 0.17 ns, so the one-hot select stays. Hold before the clock tree
moved from -0.19 to -0.40 ns, on the path from the delay line to port B's
write data. The clock-tree stage repairs hold.

The rotator stage count stays at 14. It was chosen at the first synthesis,
where R = 14 came nearest the estimate (run 001), and these changes add the
same cells at every R.

The benches pass bit-exactly with a latency of 40 and 4,096 cycles a firing,
with every line and branch covered. Mutants caught fell from 29 to 28 of 30
and from 20 to 19 of 20 in control logic, still above the bars. The two new
survivors are listed in the verification plan.
