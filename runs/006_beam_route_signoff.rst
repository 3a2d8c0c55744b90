Run 006: partition to GDS and its first sign-off run
====================================================

The partition of run 005 was taken through the clock tree, global and
detailed routing, fill and GDS with ``make finish-beam`` and
``make views-beam`` at commit 6d706bf (detailed routing on 8 threads), and
then through a whole ``signoff run signoff/mltc_beam.toml``.

The clock tree respects the fanout limit of 8. Hold was repaired with
buffers only, and setup with the constraints read again once the tree was
built.

::

  cts_tree: slow setup WNS -0.266 ns TNS -5.437 ns, hold WNS -0.628 ns TNS -18.534 ns
  cts: 227 hold buffers, 1684 um2, 0.4% of cell area 424354 um2
  cts: slow setup WNS 0.026 ns TNS 0.000 ns, hold WNS 0.047 ns TNS 0.000 ns
  route_global: slow setup WNS -0.827 ns TNS -24.884 ns, hold WNS -0.020 ns TNS -0.038 ns
  route_global_repaired: slow setup WNS -0.210 ns TNS -1.210 ns, hold WNS 0.081 ns TNS 0.000 ns
  [INFO DRT-0199]   Number of violations = 0.

Global routing had no overflow on any layer (Metal2 34.5%, Metal3 45.5%,
Metal4 7.6%, Metal5 6.1% of resources used). The step from the clock tree to
global routing cost 0.85 ns, most of it on the weighting stage's multiply,
whose launch flops sit 0.35 ns later on the tree than its capture flops, and
repair after global routing took back 0.62 ns.

The sign-off run gave these verdicts.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - lock, design, bench, coverage, mutants, size, goals
     - pass
     - 100% lines and branches, 28 of 30 and 19 of 20 mutants
   * - placement, macros, grid, routing, antenna
     - pass
     - 0 router violations, 1,413,827 um of wire
   * - drc, lvs
     - pass
     - the kit's decks find nothing
   * - corners, clocks, sdc, constrained, exceptions
     - pass
     - clock skew 0.39 ns, latency 1.96 ns, port skew 0.16 ns
   * - slack
     - fail
     - setup +0.076 ns at slow; hold -0.032 ns at fast on 5 of 6,860
       endpoints, all into port B's write data of one macro
   * - electrical
     - fail
     - 7 SRAM read-data pins over their 64 fF limit, worst 79.9 fF
   * - parasitics
     - fail
     - 522 nets without parasitics, all of them tie nets
   * - gatesim, equiv, rtl, structure, crossings, power, ir
     - error
     - the final netlist does not read: 522 tie cells carry the names of
       their own nets
   * - record
     - error
     - no recorded figures yet

The gate simulation passed on the synthesized netlist in every run from
three random starts and from all ones. The tie cells that the resizer splits
off take their net's name, so a Verilog reader sees one identifier as both a
wire and a cell, and the extractor cannot match those nets either. The
finish stage now renames every instance that shares a name with a net.

The hold misses and the read-data loads are left to the ECO stage, which
times the extracted wires and repairs hold, capacitance and setup with only
new and resized cells free to move. Its result is recorded in the run that
follows.
