Run 008: partition sign-off after the tie-cell fix
=================================================

The partition was routed again with the tie cells split into cells and nets
of distinct names, finished with ``make finish-beam`` and signed off with
``signoff run signoff/mltc_beam.toml -j 8 --record`` at commit 894c365 and
the finish stage of this record's commit. The final netlist now reads, so
every check of the sign-off tool ran.

::

  PASS  drc          3 of 3 items passed, 1672 s
  PASS  lvs          10 of 10 items passed, 557 s
  OPEN  slack        40 of 42 items passed, 85 s
          fail hold/func/fast_1p32V_m40C: -0.035488 ns (at least 0), in_tag[5] to u_line_memory.g_macro[2].u_sram.u_macro/A_ADDR[6]; 6 of 6860 endpoints miss
  OPEN  electrical   15 of 19 items passed, 82 s
          fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_line_memory.g_macro[2].u_sram.u_macro/B_DOUT[12] 77.35 fF (at most 64)

Every other check passed: the benches on the synthesized and the final
netlist from three random starts and from all ones, equivalence of the final
netlist with the synthesized one and with the RTL, structure, crossings,
placement, macros, grid, routing, antennas, power, IR drop, corners, clocks,
constraints and exceptions. The rows of run 006 that these checks cleared
were taken off the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
     - run 008
   * - setup slack, slow (ns)
     - +0.076
     - +0.130
   * - hold slack, fast (ns)
     - -0.032
     - -0.035
   * - SRAM read-data pins over 64 fF
     - 7
     - 8
   * - power on the workload (mW)
     - not run
     - 34.47
   * - static IR drop (limit 2%)
     - not run
     - 0.20% (2.4 mV)
   * - clock skew, latency (ns)
     - 0.39, 1.96
     - 0.42, 2.00
   * - DRC, LVS
     - clean
     - clean

The six hold misses end on address and write-data pins of the line-memory
macros. The flow's own extraction of the routed database shows them too
(-0.076 ns at the fast corner), since hold is repaired only before detailed
routing. The eight load misses are read-data pins with long routes to their
capture flops. Both go to the ECO stage. A first ECO round repaired hold (+0.030 ns at the fast corner) but
left setup at -0.42 ns at the slow corner, and the second round's setup
repair stopped with a segmentation fault inside ``repair_timing``, so no ECO
result was taken.

::

  eco_2_before: slow setup WNS -0.424 ns TNS -3.066 ns, hold WNS 0.179 ns TNS 0.000 ns
  eco_2_before: fast setup WNS 1.843 ns TNS 0.000 ns, hold WNS 0.030 ns TNS 0.000 ns
  23# rsz::Resizer::repairSetup(...)
  Segmentation fault

The figures of this run are recorded in ``runs/signoff.csv``.
