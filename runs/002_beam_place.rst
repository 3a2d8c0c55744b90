Run 002: partition through global placement
===========================================

The partition was taken through synthesis, floorplan, scan insertion, power
grid, global placement, scan stitching and placement repair with
``make place-beam`` at commit 94fa613, on 4 threads. Timing is at the slow
corner with ideal clocks, 5% OCV and 0.26 ns setup uncertainty.

The floorplan derives the core from the synthesized cell area (308,325 um2),
the scan growth (45,578 um2) and an 8% allowance for buffers, at 53%
utilization by the specification's reading. The four macros take the
corners, north row R0 and south row MX, and the 115 pins lie in the 95.5 um
gap of the south row on Metal2 and Metal4.

::

  floorplan: macro 685.49 x 219.77, pin gap 95.52, core 1466.88 x 956.34, die 1474.56 x 963.90
  check_floorplan: ok   utilization 50.7% (cells over core less macros and halos), start target 53%, limit 62%; signoff reading 69.2%
  scan_stitch: chain  0 on clk:   785 flops

The first placement missed by 1.23 ns. The worst path started at the
vectoring CORDIC's iteration counter, and setup repair had strung about 40
``sg13g2_buf_1`` cells on it, which look like hold padding and helped
nothing. The flow now removes those rebuffer strings after repair and
repairs again, which gave -0.10 ns on the RTL of that time. The weighting
stage's first multiply, 20 by 8 bits, is the worst path now.

::

     0* | ... |   -1.510 |      -26.7 |      -32.6 |     74 | u_vectoring.shifted_x\[23\]_reg/D
  place: removing 110 rebuffer cells
  place: WNS -0.255 ns, TNS -0.335 ns

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the rebuffer removal
   * - WNS (ns)
     - -1.225
     - -0.255
   * - TNS (ns)
     - -2.195
     - -0.335
   * - hold WNS, fast, ideal clocks (ns)
     - -0.393
     - -0.190
   * - instances
     - 19,647
     - 19,669

The target for this stage, -0.43 ns, is met. Hold is not repaired before the
clock tree, so the hold figure is a guide only. Congestion was not judged at
this stage, since the partition is not routed yet.
