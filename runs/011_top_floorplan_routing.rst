Run 011: the top's floorplan for routing
========================================

Global routing of the top was tried on the trees of run 009 with
``global_route -allow_congestion`` in scratch folders, and the congestion
report was sorted by region. Each row below changed one cause.

.. list-table::
   :header-rows: 1

   * - floorplan and tie nets
     - die (um)
     - overflow
     - where
   * - 100 um band, tie nets in row order
     - 3,442.08 x 2,294.46
     - 37,446 after 2 iterations
     - east spine and over the east partitions
   * - 100 um band, tie nets in 40 um bins
     - 3,442.08 x 2,294.46
     - 12,777 after 2 iterations
     - east spine, x 2,000 to 2,750 um
   * - 180 um band
     - 3,561.12 x 2,373.84
     - 172 after 30 iterations
     - in front of ``u_beam1``'s pins
   * - 180 um band, macros clear of the pin gaps
     - 3,561.12 x 2,373.84
     - 0
     -

With the tie nets split in row order, eight loads of one tie cell could lie
at both ends of the 3 mm spine. Once those nets were local, the remaining
overflow lay in the band under the spine's macros east of the channel, where
the merger, the east partitions' pins and the output stage share about
100 um. The spine's logic band was therefore made 180 um tall, which takes
the die to 3,561.12 x 2,373.84 um with a keep-out of 475.20 um. The last
overflow sat where the east merger macro stood in front of ``u_beam1``'s pins
with only its halo between them. The macro row now keeps 60 um clear of both
north pin gaps and reaches 200 um into the east strip:

::

  floorplan: partition 1474.56 x 979.02, spine 2969.12 x 393.12, keep-out 475.20
  floorplan: die 3561.12 x 2373.84
  floorplan: u_merger.u_buffer_low.u_macro at 2396.160 1182.140 R0
  floorplan: u_merger.u_buffer_high.u_macro at 1370.940 1182.140 R0
  floorplan: u_weight_table.u_table.u_macro at 934.300 1254.700 R0

On that floorplan the tree stage ends at setup WNS +0.047 ns and hold
+0.023 ns with 740 hold buffers (1.7% of cell area), and the global-route
stage with its repair at +0.058 ns setup and +0.001 ns hold, with no
overflow. A GR run on the 180 um band before the pin-gap change had also
read -3.97 ns of setup, on an output net that congestion detoured through
1 pF of wire.
