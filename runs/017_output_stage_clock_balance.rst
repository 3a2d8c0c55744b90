Run 017: output stage at its pins, partition clocks on their mean
=================================================================

Run 014 passed the sign-off command at both levels, but flat timing of the
top with its four partitions as netlists missed on the top's own paths:
-0.188 ns of setup on 35 endpoints and -0.007 ns of hold on 3. This run
traced the miss, changed the top's placement and clock tree, and rebuilt the
top from its floorplan on run 014's partition, in a clone at ``f59b73c``
with the changes below applied. The partition's views stage was run again
only to write its new latency files.

Cause
-----

A probe on run 014's flat netlist printed the mean clock arrival at each
copy's registers and at the top's own (slow corner):

::

  PROBE top n 2694 mean 2.641 min 2.320 max 2.883
  PROBE u_beam0 n 3293 mean 2.842 min 2.573 max 2.994 pin 1.219
  PROBE u_beam1 n 3293 mean 2.838 min 2.569 max 2.989 pin 1.215
  PROBE u_beam2 n 3293 mean 2.830 min 2.561 max 2.981 pin 1.207
  PROBE u_beam3 n 3293 mean 2.804 min 2.535 max 2.955 pin 1.178

The partitions' registers were 0.16 to 0.20 ns later than the top's. The
port budgets count from the mean over every register of the netlist being
timed, so flat timing starts every top port path 0.15 ns later than the
top's own sign-off does. The offset has two parts:

- The tree stage ran each partition's pin ahead by the midpoint of the
  timing view's earliest and latest register (1.525 ns). The real mean
  from the pin is 1.623 ns, since most registers sit near the late end.
  That is 0.10 ns.
- The tree stage balanced on the placement estimate, and the feeds' pins
  and the top's tree came out differently once routed. With the 0.06 ns
  tolerance of its loop, that is the other 0.06 to 0.10 ns.

The worst path itself ran from ``sc_ready`` at the east edge through
1.5 mm of wire buffers to the output stage's enable gate at x = 2,031 um,
and then through the synthesis buffers of the enable tree (``sg13g2_buf_1``
with slews up to 0.61 ns) to 134 multiplexers. Global placement had spread
the output stage's 722 cells from x = 1,380 to 3,156 um along the spine,
halfway between the merger and the ``sc_`` pins:

::

  3.500    6.469 ^ input external delay
  0.220    6.709 ^ input204/X (sg13g2_buf_4)
  ...      7.482 ^ wire2777/X (sg13g2_buf_8)
  0.193    7.675 ^ u_output_stage._4_/Y (sg13g2_nand2b_1)
  ...
  0.578    8.956 ^ u_output_stage._6_/X (sg13g2_buf_1)
  0.603    9.559 ^ fanout682/X (sg13g2_buf_2)
  ...
  0.388   10.772 v u_output_stage._36_/X (sg13g2_mux2_1)
          -0.188   slack (VIOLATED)

Fix
---

- After global placement, ``flow/top/output_stage.tcl`` removes the
  stage's 45 synthesis buffers and moves its cells, in their order, into a
  region of 362 x 137 um beside the ``sc_`` pins at half density. Repair
  then builds the enable tree there.
- The partition's views stage writes the mean clock latency of its
  registers at each corner, with the edge that the top's feed gives the pin
  (0.12 ns at the slow corner). The tree stage balances against it, less a
  lead, and the ECO stage sizes buffers ahead of each feed on the routed
  wires until the offset is within 0.015 ns (``flow/common/eco.tcl``).
- The top repairs hold to 0.05 ns instead of 0.03 ns.
- The top splits its tie nets at placement, before repair, into 530 new
  tie cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 014
     - run 017
   * - placed setup, ideal clocks (ns)
     - +0.030
     - +0.079
   * - routed setup before the ECO (ns)
     - -0.254
     - +0.197
   * - registers clocked later by the ECO's skew step
     - 50
     - 0
   * - setup / hold after the ECO stage, top alone (ns)
     - -0.131 / -0.007
     - +0.195 / +0.040
   * - hold buffers, share of cell area
     - 898, 2.01%
     - 887, 2.00%
   * - flat timing, func, slow setup, top alone (ns)
     - -0.188
     - +0.195
   * - flat timing, func, fast hold, top alone (ns)
     - -0.007
     - +0.040
   * - flat timing, shift, slow setup / fast hold (ns)
     - not run
     - +7.461 / +0.031
   * - clock offset between the levels, all copies (ns)
     - +0.187
     - +0.047
   * - clock offset, worst copy (ns)
     - +0.201 (``u_beam0``)
     - +0.069 (``u_beam1``)

Both columns give the flow's own reports and the project's flat checks.
Sign-off's extraction read run 014's top at +0.032 ns. Every group of flat timing passes in both modes, with 0.145 ns
of setup and 0.031 ns of hold inside the partitions. The new offset check
fails on ``u_beam1``:

::

  inter-level clock offset slow: 0.047 ns (clk), u_beam0 0.044 ns, u_beam1 0.069 ns, u_beam2 0.047 ns, u_beam3 0.025 ns
  FAIL inter-level clock offset of clk at u_beam1 is 0.069 ns, beyond 0.050 ns

This run used a lead of 0.05 ns, and every partition still came out late on
the routed wires, where the ECO stage can only add delay:

::

  eco: u_beam0 clock offset 0.060 ns, 0.060 ns after 0 buffers
  eco: u_beam1 clock offset 0.085 ns, 0.085 ns after 0 buffers
  eco: u_beam2 clock offset 0.063 ns, 0.063 ns after 0 buffers
  eco: u_beam3 clock offset 0.039 ns, 0.039 ns after 0 buffers

The ECO stage's figures run about 0.016 ns above the flat check's, because
the latency file reads the partition from an ideal port with a fixed edge.
The lead is raised to 0.2 ns for the next run. The sign-off command was not
run on this layout, and the partition was not rebuilt (run 018 tried the
placement split there).
