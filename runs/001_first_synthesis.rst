Run 001: first synthesis and the rotator stage count
=====================================================

The partition was synthesized with ``make synth-beam`` at every rotator stage
count from 12 to 16, on the approved cell list, from the RTL of commit
bd71f26. Only ``ROTATOR_STAGES`` in the package differed between the runs,
which were made in copies of the repository. The counts are taken from
``synth_cells.rpt`` and are before scan insertion, which swaps flops and adds
no cells.

.. list-table::
   :header-rows: 1

   * - R
     - cells
     - flops
     - cell area (um2)
     - against 18,000
   * - 12
     - 17,294
     - 2,946
     - 292,078
     - -706
   * - 13
     - 17,736
     - 3,044
     - 300,332
     - -264
   * - 14
     - 18,148
     - 3,140
     - 308,506
     - +148
   * - 15
     - 18,531
     - 3,236
     - 316,306
     - +531
   * - 16
     - 18,895
     - 3,332
     - 323,961
     - +895

Each stage costs about 400 cells and 96 flops, most of them in the delay line
of the new sample, which grows with the rotator. R = 14 lies nearest the
estimate of 18,000 and keeps the latency at 40 cycles, so it stays.

The top's own logic came to 8,327 cells (``make synth-top``, the partitions
as black boxes), against an estimate of 10,000. Nothing was added to reach
the estimate.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
   * - ``mltc_beam``
     - 18,000
     - 18,148
   * - ``mltc_top`` own
     - 10,000
     - 8,327
   * - total, four partitions and the top
     - 82,000
     - 80,919

R = 11 was not synthesized. It lies further from the estimate than R = 12.
