Run 030: a power breakdown that places every cell
=================================================

Release 1.1's layouts were rebuilt from commit ``47fe0a3``, and the
partition's five power checks ran on its final database (interval, busy,
idle, and the compounding and store halves of busy). Each gave PASS with
every one of the 77,141 pins annotated, and the interval, busy and idle
figures equal those of run 029 (10.292, 35.994 and 3.878 mW). The
breakdown ran on copies of the five output folders in the build folder.

Cause
-----

The breakdown of run 029 found the clock network by instance name. The 61
clock-latency delay buffers (``delaybuf_*_clk``), 38 of which drive the
SRAM clock pins, fall outside its name list, so their 1.309 mW of idle power
was counted as combinational. It also found units by the first part of the
name. The partition is flattened in synthesis, so 15,208 of its cells are
named ``_NNNNN_``, and many registers are named after the top-level wire that
they drive (``back_data[561]_reg`` belongs to ``u_back``). These cells and
everything the flow inserted landed in ``flow-inserted``, 3.08 of the 3.88
idle milliwatts.

Fix
---

``make power-cell-map-beam`` writes a class and a unit for every instance.
The clock network is every cell that drives a net on which the timer
propagates ``clk``, on the final database with the partition's constraints
in the functional mode (1,073 cells, the same set as the sign-off command's
clock group). Units come from the name, from the net that a cell drives
(the RTL top's wires say which unit drives each bit), from the cone of
registers that a gate reaches, from the net that an inserted buffer buffers
and from the sinks of a clock cell. ``scripts/power/breakdown.py`` reads
that table and the five windows, and checks each class against the
command's own group figure. A second OpenSTA evaluation of the registers
with the clock activity alone splits the registers at their clock pins.

::

  cell_map: the cone rule agrees with the net name on 1457 of 1555 cells (93.7%)
  cell_map: wrote 55277 instances to build/power/beam/cell_map.tsv
  breakdown: window idle: the registers evaluated again give 0.626 mW, the sign-off table 0.626 mW (+0.01%)
  breakdown: idle: 3.878 mW over 159.415 us, sign-off 3.878 mW (-0.00%)
  breakdown: window idle: every class agrees with the sign-off's group within 0.1%
  breakdown: energy of busy 1281.7 nJ, compound 933.9 nJ + store 348.7 nJ = 1282.5 nJ (+0.06%)
  breakdown: idle combinational 0.801 uW (leakage apart), 0.801 uW on 567 toggling nets

Classes before and after
------------------------

The registers, macros and leakage do not move. Only the delay buffers move,
from combinational to the clock network.

.. list-table:: Power by class (mW), run 029's script and this run's
   :header-rows: 1

   * - window
     - clock network
     - registers (clock pins)
     - combinational
     - macros
     - leakage
   * - interval
     - 3.691 / 4.999
     - 3.359 / 3.359 (2.117)
     - 2.086 / 0.777
     - 1.150 / 1.150
     - 0.007
   * - busy
     - 12.681 / 13.990
     - 14.065 / 14.065 (7.717)
     - 5.563 / 4.254
     - 3.678 / 3.678
     - 0.007
   * - compounding half
     - 18.701 / 20.010
     - 21.391 / 21.391 (11.603)
     - 8.640 / 7.332
     - 2.719 / 2.719
     - 0.007
   * - store half
     - 6.425 / 7.733
     - 5.561 / 5.561 (3.233)
     - 2.365 / 1.056
     - 5.608 / 5.608
     - 0.007
   * - idle
     - 1.682 / 2.991
     - 0.626 / 0.626 (0.625)
     - 1.310 / 0.001
     - 0.253 / 0.253
     - 0.007

Units before and after
----------------------

.. list-table:: Power by unit, leakage included (mW), before / after
   :header-rows: 1

   * - unit
     - interval
     - busy
     - compounding
     - store
     - idle
   * - ``flow-inserted``
     - 4.508 / none
     - 10.599 / none
     - 16.403 / none
     - 4.214 / none
     - 3.080 / none
   * - ``clock root``
     - none / 1.840
     - none / 1.840
     - none / 1.840
     - none / 1.840
     - none / 1.840
   * - ``u_front``
     - 1.983 / 2.183
     - 9.620 / 10.509
     - 9.622 / 10.507
     - 9.663 / 10.557
     - 0.126 / 0.172
   * - ``u_line_memory``
     - 1.322 / 2.107
     - 4.185 / 5.019
     - 3.613 / 4.506
     - 5.710 / 6.483
     - 0.348 / 1.123
   * - ``u_rotator``
     - 0.941 / 1.189
     - 4.719 / 5.937
     - 8.887 / 11.230
     - 0.030 / 0.056
     - 0.027 / 0.053
   * - ``u_back``
     - 0.520 / 1.047
     - 2.354 / 4.882
     - 4.543 / 9.131
     - 0.120 / 0.207
     - 0.114 / 0.135
   * - ``u_weighting``
     - 0.672 / 0.917
     - 3.330 / 4.670
     - 6.274 / 8.904
     - 0.027 / 0.028
     - 0.027 / 0.028
   * - ``u_correlator``
     - 0.157 / 0.374
     - 0.634 / 1.417
     - 1.153 / 2.576
     - 0.088 / 0.195
     - 0.050 / 0.139
   * - ``u_vectoring``
     - 0.151 / 0.372
     - 0.471 / 0.926
     - 0.834 / 1.562
     - 0.076 / 0.244
     - 0.076 / 0.244
   * - ``u_sequencer``
     - 0.015 / 0.155
     - 0.015 / 0.309
     - 0.016 / 0.312
     - 0.016 / 0.313
     - 0.015 / 0.125
   * - ``mltc_beam``
     - none / 0.074
     - none / 0.367
     - none / 0.700
     - none / 0.005
     - none / 0.005
   * - ``u_weight_capture``
     - 0.019 / 0.024
     - 0.059 / 0.086
     - 0.097 / 0.136
     - 0.018 / 0.034
     - 0.010 / 0.010
   * - ``u_phase_select``
     - 0.002 / 0.006
     - 0.006 / 0.026
     - 0.009 / 0.049
     - 0.002 / 0.002
     - 0.002 / 0.002
   * - ``u_gate_output``
     - 0.002 / 0.002
     - 0.004 / 0.004
     - 0.007 / 0.007
     - 0.002 / 0.002
     - 0.002 / 0.002

.. list-table:: Largest idle contributors (mW)
   :header-rows: 1

   * - before
     - after
   * - ``flow-inserted`` clock network 1.558
     - ``clock root`` clock network 1.840
   * - ``flow-inserted`` combinational 1.312
     - ``u_line_memory`` clock network 0.778
   * - ``u_line_memory`` macros 0.254
     - ``u_line_memory`` macros 0.254
   * - ``flow-inserted`` registers 0.210
     - ``u_vectoring`` registers 0.144
   * - ``u_front`` registers 0.093
     - ``u_sequencer`` registers 0.105

What toggles while idle
-----------------------

The idle combinational power is 0.8 uW on 567 nets, and no net moves more
than 17 times in the 159.4 us. They are the drain of the firing's last
samples through the front delay line into port B of the line memory:

.. list-table::
   :header-rows: 1

   * - nets
     - power (uW)
     - transitions, at most
     - started by
   * - 397
     - 0.678
     - 12 (0.075 per us)
     - ``u_front.g_stage[17].data`` registers, the write data of port B
   * - 8
     - 0.037
     - 17 (0.107 per us)
     - bit 0 of the port B sample counter in ``u_sequencer``
   * - 16, 19, 17
     - 0.017, 0.015, 0.005
     - 2
     - input ports ``wt_data``, ``in_data`` and ``in_valid``
   * - 11
     - 0.012
     - 4
     - an unnamed register placed in ``u_front`` by most of its drivers

The clock gates of the front stages pass from 2 transitions (stage 0) to 35
(stage 17), about two more for each stage, and the SRAMs' ``B_ADDR`` and
``B_DIN`` pins move at most 17 times. This is consistent with port B writing
each trailing sample once. The clock pins of the
SRAMs toggle 36,664 times, on every cycle.

Register clock pins
-------------------

The kit's scan flip-flops carry state-dependent ``internal_power`` on
``CLK``. The own evaluation with every pin's activity gives the sign-off
table's register power within 0.43% in every window (0.41% to 0.43% low in
the windows with busy samples, where the flow's typical extraction differs
from the command's),
so its clock-only evaluation is used for the split. While idle, 0.625 of
the registers' 0.626 mW is clock-pin power.

Negative tests
--------------

``make test-power-breakdown`` passed the complete cases and saw each of the
nine spoiled ones fail with its message:

::

  breakdown: FAIL window idle: the instance table sums to 14.690 mW, the sign-off figure is 16.158 mW (-9.09%)
  breakdown: FAIL window busy: tests/cases/power/absent/busy is missing
  breakdown: FAIL window busy: tests/cases/power/missing_table/busy/power/instances.tsv is missing
  breakdown: FAIL window idle: 1 instances are not in the cell map, first hold99
  breakdown: FAIL the compound and store windows do not tile the busy window (100.0 ns apart)
  breakdown: FAIL unparsed line 4 in tests/cases/power/bad_activity/idle/activity/activity.tcl: ...
  breakdown: FAIL window idle: _1000_ takes 0.400000 mW with its clock alone, more than the 0.210000 mW with every pin
  breakdown: FAIL window busy: class clock network gives 10.803 mW, the sign-off's clock_power_mw is 10.703 mW
  breakdown: FAIL window idle: tests/cases/power/absent_block/report.json is missing

Top
---

The top's interval, busy and idle power checks of release 1.1 were found in
the rebuild's build folder, with the partition's runs under the top's bench
beside them. Their configurations are not part of this record. The
breakdown on copies of them passed with each partition copy counted at its
own run (10.292, 35.980 and 3.882 mW):

.. list-table:: Top power by class (mW)
   :header-rows: 1

   * - window
     - sign-off
     - clock network
     - register clock pins
     - registers, rest
     - combinational
     - macros with partitions
     - leakage
   * - interval
     - 65.324
     - 9.721
     - 12.273
     - 0.836
     - 1.219
     - 41.241
     - 0.035
   * - busy
     - 176.009
     - 9.721
     - 10.790
     - 4.346
     - 6.661
     - 144.456
     - 0.035
   * - idle
     - 38.291
     - 9.721
     - 12.977
     - 0.060
     - 0.001
     - 15.498
     - 0.035

Without the partition copies' 15.53 mW, the top's cells take 22.76 mW while
idle: the clock tree above several units 6.248 mW, then the registers of ``u_output_stage`` (1.342 mW),
``u_merger`` (1.062 mW), ``u_status`` (0.812 mW) and ``u_join``
(0.803 mW). Its gates take 0.7 uW on 2,528 nets, none moving more than
three times. The largest share, 0.306 uW on 554 nets, starts at the ``bf_data``
input ports. The registers' own evaluation reads 0.24% to 0.45% below the
sign-off table. The clock pin power of the top's registers is lower in the
busy window than while idle, which the state-dependent tables allow and
which was not examined further.

Not checked
-----------

- The cone rule is a rule, not the RTL's hierarchy. It agrees with the net
  names on 93.7% of the cells that they place. 10 registers and 61 gates
  were placed by a majority of units, not by one.
- The clock pin split rests on the flow's typical parasitics, not on the
  command's extraction.
- The activity file gives averages over the window, so the drain at the
  start of the idle window is inferred from the transition counts, not seen
  in time.
- ``make power-cell-map-top`` ran on release 1.1's top, after the
  output-status ECO. It placed all 125,968 instances in 34 units, with 669
  cells in the clock network and 363 of them in ``clock root``. The top's
  window runs come from configurations outside this record, so the top's
  figures above are estimates until its own runs are recorded.
