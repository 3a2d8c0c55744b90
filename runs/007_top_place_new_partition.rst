Run 007: top placement with the faster partition
================================================

The top was placed again with ``make place-top`` at commit 64b2186, from the
partition of run 005, whose outline grew to 1,474.56 x 979.02 um. The die
stays 3,442.08 x 2,294.46 um, since the flow keeps its height and gives the
spine 15 um less (313.74 um, still above the merger's macros with their
halos and a band of logic).

::

  floorplan: partition 1474.56 x 979.02, spine 2969.12 x 313.74, keep-out 459.36
  floorplan: die 3442.08 x 2294.46

Setup is met at the slow corner after placement, with ideal clocks. The
cause of the 0.3 ns gain over run 004 was not traced, and placement varies
by that much between runs of this size.

.. list-table::
   :header-rows: 1

   * - figure
     - run 004
     - this run
   * - WNS (ns)
     - -0.243
     - +0.061
   * - TNS (ns)
     - -0.243
     - 0
   * - hold WNS, fast, ideal clocks (ns)
     - -0.688
     - -0.846
   * - instances
     - 10,016
     - 10,049

The two worst endpoints are ``u_beam0/scan_in[0]`` (+0.06 ns) and a
framer's ``bf_ready`` register (+0.06 ns). Hold is repaired at the clock-tree
stage, which had not run on the top at the time of this record.
