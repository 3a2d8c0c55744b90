Run 009: the top's clock tree
=============================

The top's clock tree was built with ``flow/top/cts.tcl`` on the placed top of
run 007 (commits ``7af055f`` and ``558cd3b``), in scratch folders outside
``make``. Latencies below are at the slow corner, from the estimated
parasitics of the placement.

The tree builder handles placement blockages by moving any buffer that falls
on one to the blockage's edge. The channel between the partitions and the
keep-out are blockages that span the core, so trunk buffers went to the die's
north and south edges, and the top's registers were clocked 5.0 to 10.9 ns
after the clock pin. With ``-no_obstruction_aware`` the same registers sit
at 2.2 to 3.2 ns, and the few buffers that land on a partition are moved back
to their loads. The 128 registers behind the two clock gates came 0.89 ns
early, because the builder does not balance a gated branch. Eight
``sg13g2_buf_4`` ahead of each gate bring them within 0.04 ns of the mean.

Each macro then gets a feed buffer of its own. A partition's pin must run
ahead of the top's registers by the partition's inner latency (1.525 ns in
its routed view), and a memory by 0.3 ns. The long feed wires to the west
partitions took 1.5 ns unbuffered, so they get repeaters every 300 um, and
when even the root cannot reach a partition early enough the whole register
tree is delayed instead.

::

  cts: latest partition 0.068 ns behind the top's registers
  cts: latest partition 0.000 ns behind the top's registers
  cts: u_weight_table.u_table.u_macro/A_CLK at 2.859 ns, wanted 2.839 ns
  cts: u_beam3/clk at 1.671 ns, wanted 1.614 ns
  cts: u_beam0/clk at 1.585 ns, wanted 1.614 ns
  cts: 673 hold buffers, 4884 um2, 1.5% of cell area 318897 um2
  cts: slow setup WNS 0.079 ns TNS 0.000 ns, hold WNS 0.032 ns TNS 0.000 ns

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - first own tree
     - macros fed late
     - this run
   * - top registers (ns)
     - 5.0 to 10.9
     - 2.2 to 3.2
     - 2.9 to 3.2
     - about 3.1
   * - worst partition against the top's registers (ns)
     - not measured
     - +0.42
     - +0.38
     - +0.06
   * - memories against the top's registers (ns)
     - not measured
     - +0.41 at the fast corner
     - -0.34
     - -0.28 to -0.31
   * - hold buffers
     - not reached
     - 2,087 (5.1%)
     - 582 (1.5%)
     - 673 (1.5%)
   * - setup WNS after repair (ns)
     - not reached
     - +0.014
     - +0.056
     - +0.079

The memories' inputs need 0.42 ns of hold at the fast corner. Clocked late
on the nearest leaf, they took most of the 2,087 hold buffers, and clocked
0.3 ns early they take few.

Two other causes came to light here. Tie nets were split in row order, so a
group of eight loads could span the whole spine, and global routing
overflowed by 37,446. Splitting inside 40 um bins took that to 12,777, and a
taller spine (run 011) did the rest. A partition's scan output drove 1.3 mm
of wire to its port with a slew of 1.6 ns, which broke setup by 0.2 ns. The
tree stage's repair now splits nets longer than 400 um, which added about
2,500 buffers to the top.
