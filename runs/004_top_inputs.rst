Run 004: registered beamformer inputs at the top
================================================

Run 003 left the top 3.99 ns short, on paths from the ``bf_`` inputs through
the framers' decision logic into the lane FIFOs' entry registers. The
following changes were made to the RTL and the flow, and the top was placed
again with ``make place-top`` in a separate build folder, at commit f80051a.

- Every ``bf_valid``, ``bf_data`` and ``bf_tag`` input goes straight into a
  register with no logic in front of it. ``bf_ready`` is a flop, and the
  FIFO drops it once it holds more than two samples, so that the sample in
  flight always finds room.
- The lane FIFO writes an entry whenever it is free, and only its pointers
  wait for the framer's decision.
- The APB slave decodes the address in the setup phase, so ``apb_prdata``,
  ``apb_pready`` and ``apb_pslverr`` come from flops.
- Synthesis keeps the top's hierarchy until the cells are mapped and named,
  so every cell name begins with its unit.
- The partitions' scan pins moved to the west and east edges beside their
  columns, which removed the ``scan_in`` paths into the partitions
  (-0.78 ns) from the list.

::

  place: WNS -0.243 ns, TNS -0.243 ns
  g_lane[1].u_framer.bf_ready_reg/D (sg13g2_sdfrbpq_1)    8.08    8.32   -0.24 (VIOLATED)
  u_output_stage.sc_data[103]_reg/D (sg13g2_sdfrbpq_1)    8.06    7.98    0.09 (MET)

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - hold WNS, fast (ns)
   * - run 003
     - -3.994
     - -1167.6
     - 234
     - -0.725
   * - registered inputs and APB outputs, kept hierarchy
     - -0.784
     - -29.2
     - 93
     - -0.699
   * - FIFO entries written whenever free
     - -0.784
     - -2.005
     - 5
     - -0.688
   * - scan pins moved
     - -0.243
     - -0.243
     - 1
     - -0.688

The one failing endpoint runs from a lane FIFO's head through the join's
resynchronization logic, about 1.3 ns of wire away, back to the framer's
``bf_ready``. A placement fence for the input stage would shorten it, but two
attempts stopped in global placement (GPL-0307 at a density of 0.55, and
GPL-0301 with an L-shaped fence), and the scan swap drops cells from their
fence group. The fence is left for the run that follows the clock tree.

The top now has 8,202 cells (2,776 flops). A sample takes 47 cycles from the
``bf_`` transfer to ``sc_valid``, one more than before. The top bench passes
every run with 99.5% of lines and 98.6% of branches covered and 26 of 30
mutants caught (17 of 20 in control logic). The first APB access after
``presetn`` now takes one wait state, which the interface allows.
