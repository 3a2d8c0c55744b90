Run 010: the partition's ECO
============================

``flow/common/eco.tcl`` was run on the routed partition of run 008 (commit
``558cd3b``) and signed off with ``signoff run --only timing`` on a
configuration that pointed at the ECO's layout. The kit's DRC and LVS decks,
and the routing, antenna and placement checks, were run on it too.

The hold misses of run 008 were inputs that reach the line-memory address and
write-data pins just too early. Each such pin has a net of its own from a
load buffer, so a buffer right in front of the pin delays that path alone.
The earlier trial had lost setup because ``repair_timing`` put its buffers on
nets shared with the memory enable. The load misses were read-data pins with
one long route to their capture flop.

The stage buffers every output over 90% of its load limit at its pin (17
pins), and puts up to three ``sg13g2_buf_1`` in front of each endpoint under
the 0.03 ns hold margin, taking one out again when it breaks the setup
margin (101 buffers on 60 endpoints). New cells are legalized with every
other cell locked, the 195 touched nets are routed again, and antennas are
repaired. Three runs of the stage gave the same database byte for byte, in
11 to 13 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - this run
   * - hold, fast (ns)
     - -0.035
     - +0.056
   * - setup, slow (ns)
     - +0.130
     - +0.136
   * - pins over their load limit, slow
     - 8, worst 77.35 fF
     - 0, worst 56.47 fF
   * - hold buffers, all stages
     - 251 (0.44%)
     - 352 (0.61%)
   * - router DRC markers, antenna nets
     - 0, 0
     - 0, 0

The bench, equivalence, gate simulation, power and IR checks were not run on
this layout. They run in the full sign-off of run 012. Some hold buffers sit
up to 116 um from their pin, because their neighbours were locked; the
figures above include that.
