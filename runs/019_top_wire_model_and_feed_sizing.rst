Run 019: the top on the fitted wire model, with its partitions balanced
=======================================================================

This run rebuilt the top from placement on run 014's partition, in the
clone of run 017, with the wire model of run 016, a setup margin of
0.15 ns before routing, and a lead of 0.2 ns for the partitions' feeds at
the tree stage. Its ECO stage was then run four times on the same routed
database while the balancing step took shape.

Timing by stage
---------------

::

  place: WNS 0.050 ns, TNS 0.000 ns
  cts: slow setup WNS 0.136 ns TNS 0.000 ns, hold WNS 0.047 ns TNS 0.000 ns
  route_global_repaired: slow setup WNS 0.082 ns TNS 0.000 ns, hold WNS 0.170 ns TNS 0.000 ns
  route: slow setup WNS -0.052 ns TNS -0.156 ns, hold WNS 0.003 ns TNS 0.000 ns
  route: fast setup WNS 2.687 ns TNS 0.000 ns, hold WNS -0.040 ns TNS -0.539 ns

Repair at global routing stopped at +0.082 ns, short of its 0.15 ns margin,
and routing then read 0.134 ns less, within the 0.155 ns that run 016 had
measured. Detailed routing took 9 minutes, against 17 in run 017.

Balancing the partitions
------------------------

With the 0.2 ns lead every partition came out early on the routed wires,
by 0.036 to 0.097 ns, so the ECO stage could balance them. Its first form
only put buffers ahead of the feed, and stopped with ``u_beam0`` 0.036 ns
early, because a single buffer adds at least about 0.07 ns. The stage now
also sizes the feed buffer, alone and together with a new buffer:

::

  eco: u_beam0 clock offset -0.036 ns, 0.012 ns after 1 buffers, feed sg13g2_buf_16
  eco: u_beam1 clock offset -0.049 ns, 0.004 ns after 1 buffers, feed sg13g2_buf_16
  eco: u_beam2 clock offset -0.097 ns, -0.000 ns after 1 buffers, feed sg13g2_buf_16
  eco: u_beam3 clock offset -0.088 ns, -0.004 ns after 1 buffers, feed sg13g2_buf_8

The flat check then read every copy within 0.020 ns of the top's registers
at the slow corner:

::

  inter-level clock offset slow: -0.005 ns (clk), u_beam0 -0.002 ns, u_beam1 -0.014 ns, u_beam2 -0.020 ns, u_beam3 0.014 ns
  inter-level clock offset typ: -0.012 ns (clk), ...
  inter-level clock offset fast: -0.025 ns (clk), ...

The ECO stage's figures run 0.010 to 0.020 ns above the flat check's, as in
run 017, since the latency file reads the partition from an ideal port with
a fixed edge.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - group
     - func, slow setup
     - func, fast hold
     - shift, slow setup
     - shift, fast hold
   * - inside
     - +0.145
     - +0.031
     - +41.449
     - +0.031
   * - top to partition
     - +0.752
     - +0.182
     - +21.405
     - +0.182
   * - partition to top
     - +0.455
     - +0.307
     - +21.107
     - +0.307
   * - top alone
     - -0.003 (1 endpoint)
     - +0.026
     - +7.451
     - +0.026

The one miss runs from the output stage's ``skid_valid`` register back
through ``in_ready`` to the merger, about 1 mm west, and through the
merger's beat multiplexer to ``sc_data[94]``. Moving the output stage to
its pins lengthened this loop, and the merger's synthesis buffers on it
(``sg13g2_buf_1`` with slews up to 0.54 ns) were not sized up by repair.
The ECO stage's useful-skew step had clocked five registers later, but this
endpoint was still above zero before the new routes and fell to -0.003 ns
after them:

::

  eco: 5 registers clocked later by sg13g2_buf_4
  eco: slow setup WNS -0.003 ns TNS -0.003 ns, hold WNS 0.179 ns TNS 0.000 ns

The useful-skew step now takes every register within 0.03 ns of a miss.
Run again on the same routed database, the ECO stage clocked six output
registers later, and every flat check passed:

::

  eco: 6 registers clocked later by sg13g2_buf_4
  eco: slow setup WNS 0.036 ns TNS 0.000 ns, hold WNS 0.173 ns TNS 0.000 ns
  eco: fast setup WNS 2.687 ns TNS 0.000 ns, hold WNS 0.024 ns TNS 0.000 ns
  flat timing func slow setup: PASS    (top alone +0.036 ns)
  flat timing func fast hold: PASS     (top alone +0.024 ns)
  flat timing shift slow setup: PASS
  flat timing shift fast hold: PASS
  inter-level clock offset slow: -0.006 ns (clk), u_beam0 -0.002 ns, u_beam1 -0.014 ns, u_beam2 -0.020 ns, u_beam3 0.014 ns

The sign-off command was not run on this layout.
