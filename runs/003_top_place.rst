Run 003: top through global placement
=====================================

The top was floorplanned and placed with the four partitions as blocks, from
the abstract of the partition's floorplan, with ``make place-top`` at commit
94fa613. Timing is at the slow corner with ideal clocks.

The die is 1.5 times as wide as tall. The partitions sit in two rows facing
the spine, 25 um apart in each row, and the keep-out of a fifth of the height
takes the northeast corner.

::

  floorplan: partition 1474.56 x 963.90, spine 2969.12 x 343.98, keep-out 459.36
  floorplan: die 3442.08 x 2294.46
  place: WNS -3.994 ns, TNS -1164.255 ns

The worst paths run from the ``bf_tag`` and ``bf_data`` inputs, which arrive
3.9 ns into the cycle, through the framer's decision logic into the lane
FIFO's entry registers. The framer makes its decision on the raw inputs, and
the placer put it about 700 um from the west pins because the flat
synthesis kept no unit boundary to guide it.

::

     1    0.012    0.049    0.028    3.928 v bf_tag[22] (in)
     4    0.136    1.849    1.579    7.569 v _06233_/Y (sg13g2_nand3b_1)
                   0.138    0.000   12.041 v g_lane[3].u_fifo.entries[1][35]_reg/D (sg13g2_sdfrbpq_1)

The fix is in the RTL: a register stage on every beamformer input at the
pins, and APB outputs from flops. The input stage, output stage and APB slave
are also to be placed by their pins. The run that follows these changes is
recorded separately.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS (ns)
     - -3.994
   * - TNS (ns)
     - -1164.3
   * - hold WNS, fast, ideal clocks (ns)
     - -0.731
   * - instances
     - 10,075
