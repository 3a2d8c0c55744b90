Power over the firing interval
==============================

The block is busy for about 36 us of each 195 us firing interval. The
sign-off power figure comes from the workload run, which fires back to back,
so it gives the busy power only. This page gives the power of the partition
and of the top over a whole interval, where it goes and what each level
spends while it waits, first for release 2.0 with its clock gates and then
for release 1.1, from runs 030 (partition breakdown), 031 (top) and 032
(flat reading of the top). Every figure is at the typical corner.

Release 2.0
-----------

Release 2.0 adds the clock gates that the specification's clock-gating
section lists. The figures below come from the same scripts as runs 030 to
032, on release 2.0's layouts of run 034, at the typical corner without
glitches. The sections after this one give release 1.1 in full.

.. list-table:: Partition, release 1.1 against release 2.0
   :header-rows: 1

   * - window
     - release 1.1 (mW)
     - release 2.0 (mW)
     - release 1.1 (nJ)
     - release 2.0 (nJ)
   * - workload run
     - 34.86
     - 34.93
     -
     -
   * - interval
     - 10.29
     - 6.54
     - 2,007.2
     - 1,275.2
   * - busy
     - 35.99
     - 36.07
     - 1,281.8
     - 1,284.4
   * - compounding half
     - 51.46
     - 51.51
     - 933.9
     - 934.9
   * - store half
     - 19.97
     - 20.06
     - 348.6
     - 350.3
   * - idle
     - 3.878
     - 0.020
     - 618.2
     - 3.2

.. list-table:: Partition power by class, release 2.0 (mW)
   :header-rows: 1

   * - window
     - clock network
     - register clock pins
     - registers, rest
     - combinational
     - macros
     - leakage
   * - interval
     - 2.489
     - 1.639
     - 1.238
     - 0.868
     - 0.296
     - 0.007
   * - busy
     - 13.600
     - 7.710
     - 6.322
     - 4.751
     - 3.677
     - 0.007
   * - compounding half
     - 19.450
     - 11.594
     - 9.712
     - 8.032
     - 2.719
     - 0.007
   * - store half
     - 7.520
     - 3.233
     - 2.354
     - 1.341
     - 5.608
     - 0.007
   * - idle
     - 0.007
     - 0.002
     - 0.001
     - 0.001
     - 0.001
     - 0.007

While the partition waits, ``u_gate_core`` is closed, and what stays
clocked is the wire and the gate's clock pin between the partition's clock
pin and the gate: 0.002 mW in the clock root and 0.002 mW in the gate
itself. Leakage (0.007 mW) is a third of the idle power. The busy power
rose by 0.08 mW (0.2%) and the workload run by 0.07 mW, within the goal of
2% over release 1.1. The cause of the rise was not traced.

.. list-table:: Own goals of release 2.0, partition
   :header-rows: 1

   * - goal
     - bound
     - release 2.0
   * - idle power
     - at most 0.30 mW
     - 0.020 mW
   * - interval average
     - at most 7.5 mW
     - 6.54 mW
   * - workload power
     - at most 35.56 mW (release 1.1 + 2%)
     - 34.93 mW

The goals are judged by the sign-off command in the interval
configurations (``make signoff-interval-beam signoff-interval-beam-parts``,
which read the goals' items with ``scripts/power/window_goals.py``) and in
``signoff/mltc_beam.toml``.

.. list-table:: Top with its four partitions, release 1.1 against release 2.0
   :header-rows: 1

   * - window
     - release 1.1 (mW)
     - release 2.0 (mW)
     - release 1.1 (nJ)
     - release 2.0 (nJ)
   * - interval
     - 65.32
     - 34.17
     - 12,739.9
     - 6,663.3
   * - busy
     - 176.01
     - 177.56
     -
     -
   * - idle
     - 38.29
     - 2.172
     -
     -

.. list-table:: Top power by class, release 2.0, partitions as macros (mW)
   :header-rows: 1

   * - window
     - clock network
     - register clock pins
     - registers, rest
     - combinational
     - macros
     - leakage
   * - interval
     - 4.261
     - 1.455
     - 1.027
     - 1.164
     - 26.225
     - 0.036
   * - busy
     - 14.692
     - 6.559
     - 5.182
     - 6.363
     - 144.727
     - 0.036
   * - idle
     - 1.929
     - 0.143
     - 0.001
     - 0.001
     - 0.063
     - 0.036

Between firings the top keeps clocked its always-on registers, the clock
root and trunk up to each gate, the delay buffers that balance the gated
branches ahead of each gate, and the four partitions' clock pins. The idle
clock network falls from 9.72 to 1.93 mW. The largest idle units
are the clock root (0.92 mW) and ``u_status`` (0.48 mW),
most of it in the chains of delay buffers ahead of its nine gates, which
the tree stage added because those gates feed few registers close to the
root. Each partition copy with the top's feed to its pin takes 0.08 to
0.10 mW. The busy energy and the idle energy add up to 6,669.3 nJ, 0.08%
above the interval's. The busy power rose by about 1%, in the clock network (9.72 to
14.69 mW) with those buffers and the gates, while the register
clock pins fell from 10.79 to 6.56 mW.

.. list-table:: Own goals of release 2.0, top with its four partitions
   :header-rows: 1

   * - goal
     - bound
     - release 2.0
   * - idle power
     - at most 6.0 mW
     - 2.172 mW
   * - interval average
     - at most 40 mW
     - 34.17 mW
   * - energy per interval
     - at most 7,800 nJ
     - 6,663.3 nJ
   * - workload power
     - at most 172.70 mW (release 1.1 + 2%)
     - 167.43 mW

The flat reading of the top (run 032's method) was not repeated on release
2.0's layouts, so the top's window figures have no cross-check yet.

``make gate-duty`` gives the share of busy and idle cycles in which each
gate is open, from the top's interval run with a probe on every gate
(``build/power/gate_duty/summary.txt``). In a partition, ``u_gate_core`` is
open in 99.9% of the busy cycles and 0.1% of the idle ones, the tail of the
firing. Below it, the front stages' gates are open in 99.5 to 99.9% of the
busy cycles, the back line, rotator, weighting and correlator gates in 50%
(the compounding half), the line memories' port gates in 12.5%, and the
weight gates in 3.1%. Every partition gate is closed in at least 99.9% of
the idle cycles. At the top the framer gates and the datapath and weight
table gates are open in every busy cycle and in 0.1% of the idle ones, the
output-status gate in 50% of the busy cycles (the stalls it counts), the
weight table's pair gates in 3.1%, and the status, register-port and APB
gates only in the cycles of their events.

Partition
---------

.. list-table::
   :header-rows: 1

   * - window
     - length (us)
     - power (mW)
     - energy (nJ)
   * - workload run
     -
     - 34.86
     -
   * - interval
     - 195.025
     - 10.29
     - 2,007.2
   * - busy
     - 35.610
     - 35.99
     - 1,281.7
   * - compounding half of busy
     - 18.148
     - 51.46
     - 933.9
   * - store half of busy
     - 17.462
     - 19.97
     - 348.7
   * - idle
     - 159.415
     - 3.88
     - 618.2

The busy part runs from the first to the last accepted sample of a firing.
The compounding half ends at the last output beat, and the store half, which
gives no output, runs from there to the last accepted sample. The idle part
runs from the last accepted sample to the start of the next interval. Note
that the interval figure is 5.3% above the sum of busy and idle, because the
timer evaluates the state-dependent power of the scan flip-flops and SRAMs
with window-average pin duties (run 029). The two halves add up to the busy
energy within 0.1%. During the store half every clock gate of the partition stays
closed except the 18 of ``u_front``, whose delay line carries every sample,
and the SRAMs take more than in the compounding half (5.61 against
2.72 mW) because the store half writes the lines that the next firing reads.

You can repeat the figures with ``make power-breakdown-beam``, which runs the
five power checks and then the breakdown. If the five output folders are
already in the build folder, ``make power-breakdown-beam-windows`` runs the
breakdown alone.

Power by class
--------------

.. list-table:: Partition power by class (mW)
   :header-rows: 1

   * - window
     - clock network
     - register clock pins
     - registers, rest
     - combinational
     - macros
     - leakage
   * - interval
     - 4.999
     - 2.117
     - 1.242
     - 0.777
     - 1.150
     - 0.007
   * - busy
     - 13.990
     - 7.717
     - 6.348
     - 4.254
     - 3.678
     - 0.007
   * - compounding half
     - 20.010
     - 11.603
     - 9.788
     - 7.332
     - 2.719
     - 0.007
   * - store half
     - 7.733
     - 3.233
     - 2.328
     - 1.056
     - 5.608
     - 0.007
   * - idle
     - 2.991
     - 0.625
     - 0.001
     - 0.001
     - 0.253
     - 0.007

The clock network holds every cell that drives a net on which the timer
propagates ``clk``: the clock-tree buffers, the clock-latency delay buffers
(``delaybuf_*``), the 71 clock gates and the buffers before the SRAM clock
pins. Each class except the register split agrees with the sign-off
command's own group figure of the same window within 0.1%.

The register clock pins take the internal power that the flip-flops'
Liberty tables give on the ``CLK`` pin. The kit's scan flip-flops have
state-dependent ``internal_power`` groups on that pin, so it can be
separated. The breakdown evaluates the registers a second time with OpenSTA
on the final netlist and the flow's typical parasitics, once with every
pin's activity from the window and once with the clock activity alone, each
other pin keeping its duty. The first evaluation must give the sign-off
table's register power within 1% (it is 0.4% low in the busy windows, where
the flow's extraction differs from the command's). The second gives the clock
pins' part, and the rest is the sign-off register power less that part.

Power by unit
-------------

Every cell belongs to one unit of the partition, named after its RTL
instance. The clock-tree cells above more than one unit form ``clock root``,
and ``mltc_beam`` holds the partition's own output registers, the reset and
scan-enable fanout that reaches several units, and the fill cells.

.. list-table:: Partition power by unit, leakage included (mW)
   :header-rows: 1

   * - unit
     - interval
     - busy
     - compounding
     - store
     - idle
   * - ``u_front``
     - 2.183
     - 10.509
     - 10.507
     - 10.557
     - 0.172
   * - ``u_line_memory``
     - 2.107
     - 5.019
     - 4.506
     - 6.483
     - 1.123
   * - ``clock root``
     - 1.840
     - 1.840
     - 1.840
     - 1.840
     - 1.840
   * - ``u_rotator``
     - 1.189
     - 5.937
     - 11.230
     - 0.056
     - 0.053
   * - ``u_back``
     - 1.047
     - 4.882
     - 9.131
     - 0.207
     - 0.135
   * - ``u_weighting``
     - 0.917
     - 4.670
     - 8.904
     - 0.028
     - 0.028
   * - ``u_correlator``
     - 0.374
     - 1.417
     - 2.576
     - 0.195
     - 0.139
   * - ``u_vectoring``
     - 0.372
     - 0.926
     - 1.562
     - 0.244
     - 0.244
   * - ``u_sequencer``
     - 0.155
     - 0.309
     - 0.312
     - 0.313
     - 0.125
   * - ``mltc_beam``
     - 0.074
     - 0.367
     - 0.700
     - 0.005
     - 0.005
   * - ``u_weight_capture``
     - 0.024
     - 0.086
     - 0.136
     - 0.034
     - 0.010
   * - ``u_phase_select``
     - 0.006
     - 0.026
     - 0.049
     - 0.002
     - 0.002
   * - ``u_gate_output``
     - 0.002
     - 0.004
     - 0.007
     - 0.002
     - 0.002

What the partition spends while it waits
----------------------------------------

While the lanes are idle, the clock still runs through the tree above the
clock gates and reaches the four SRAMs, whose ``A_CLK`` and ``B_CLK`` pins
toggle on every cycle. 53 of the 71 clock gates stay closed, and the 18 in
``u_front`` pass only the last samples of the firing. The largest idle
contributors are:

.. list-table::
   :header-rows: 1

   * - unit
     - class
     - power (mW)
   * - ``clock root``
     - clock network
     - 1.840
   * - ``u_line_memory``
     - clock network
     - 0.778
   * - ``u_line_memory``
     - macros
     - 0.254
   * - ``u_vectoring``
     - registers
     - 0.144
   * - ``u_sequencer``
     - registers
     - 0.105

The clock network of ``u_line_memory`` is mainly the 38 delay buffers in
front of the SRAM clock pins (0.765 mW). The idle register power is almost
all clock-pin power of the registers that no clock gate covers.

The combinational logic takes 0.8 uW while idle. 567 of its nets toggle,
none more than 17 times in the 159 us. They are the tail of the firing: when
the last sample is accepted, the front delay line still holds the samples
that port B of the line memory has not yet written, and its last stage
(``u_front.g_stage[17].data``) and the port B sample counter of
``u_sequencer`` move once for each of them. The input ports toggle at most
twice in the window, because the bench holds them at zero between firings.

If you stop ``clk`` at the partition's root between firings, only leakage
remains (0.007 mW), so a root gate would save about 3.87 mW per partition,
15.5 mW for four. The partition's first stage must be awake when the next
firing's first sample arrives, so the gate must open at least one cycle
ahead of it. A gate on the SRAM clock branch alone could save at most the
1.02 mW of its delay buffers and SRAMs.

How the breakdown is made
-------------------------

``make power-cell-map-beam`` writes a table of every instance of the final
database with its class and unit (``build/power/beam/cell_map.tsv``). The
clock network comes from the timer on the final database with the
partition's constraints in the functional mode, whatever the cells are
called. A synthesized cell takes the unit of its name, or of the net that it
drives, where the RTL top's wires tell which unit drives each bit. The
partition is flattened in synthesis, so most gates carry no such name. Such
a gate goes with the unit of the registers that its result reaches, and a
register with the unit of the logic that computes its next state. On the
cells that their net names place, this cone rule agrees with the name for
93.7% of them. A cell that the flow inserted takes the unit of the net that
it buffers, traced back through inserted buffers to the original driver, or
forward to the loads where the net comes from a port or a tie cell. A clock
cell takes the unit of the sinks that it drives, or ``clock root``.

``scripts/power/breakdown.py`` reads the cell map, the five output folders
and the clock pin evaluations. It stops with ``FAIL`` if an instance table
does not sum to its sign-off figure within 1%, if a class differs from the
command's group figure by more than 0.1% of the window, if a window, table or
activity file is missing or cannot be read, if the windows do not tile the
interval, or if an instance has no class and unit. ``make
test-power-breakdown`` shows each of these failures on the cases in
``tests/cases/power`` (remade by their ``generate.py``), and CI runs it.

Top
---

The top's bench has the same interval run as the partition's
(``+test=interval``), and its figures come from release 1.1's top. The
top's idle window starts at ``interval_idle_start_ns``, the later of the
last accepted sample and the last output beat. In this run both fall on the
same edge, so the top's busy window is exactly as long as the partition's.

.. list-table:: Windows of the top's interval run
   :header-rows: 1

   * - figure
     - top (ns)
     - partition under the top's bench (ns)
   * - ``interval_start_ns``
     - 251,083.956
     - 195,046.932
   * - ``interval_busy_end_ns``
     - 269,293.380
     -
   * - ``interval_idle_start_ns``
     - 286,694.076
     - 230,657.052
   * - ``interval_end_ns``
     - 446,109.148
     - 390,072.124

A partition copy sees each sample 4 cycles after the top's lanes accept it
(``u_to_beam`` and the join's registers), so the top's windows line up with
the partition's own interval run shifted by 4 cycles (34.78 ns) against
its first accepted sample. ``scripts/power/top_windows.py`` writes the
partition's power checks over those shifted windows, and each top window
counts every partition copy at the figure of its matching window:
10.292 mW over the interval, 35.980 mW busy and 3.882 mW idle. The lag comes
from the probe ``tb/mltc_top_lag_probe.sv`` on the top's interval run, which
must give the same lag for all three firings. ``make signoff-interval-top``
runs the whole chain.

.. list-table:: Power per level over the interval (mW, energy in nJ)
   :header-rows: 1

   * - level
     - interval
     - energy
     - busy, 35.610 us
     - idle, 159.415 us
   * - partition, one copy
     - 10.292
     - 2,007.2
     - 35.980
     - 3.882
   * - top with four partitions
     - 65.324
     - 12,739.9
     - 176.009
     - 38.291
   * - top without the partitions
     - 24.156
     - 4,711.0
     - 32.089
     - 22.763

The top's busy and idle energies add up to 12,371.9 nJ, 2.9% below the
interval's, for the reason given for the partition. Note that the top's
own cells spend 71% as much while idle as while busy, because only two
clock gates sit at the top (the capture gates of the merger's SRAMs), so
every other top register is clocked on every cycle.

.. list-table:: Top power by class, partitions as macros (mW)
   :header-rows: 1

   * - window
     - clock network
     - register clock pins
     - registers, rest
     - combinational
     - macros
     - leakage
   * - interval
     - 9.721
     - 12.273
     - 0.836
     - 1.219
     - 41.241
     - 0.035
   * - busy
     - 9.721
     - 10.790
     - 4.346
     - 6.661
     - 144.456
     - 0.035
   * - idle
     - 9.721
     - 12.977
     - 0.060
     - 0.001
     - 15.498
     - 0.035

The clock network takes the same power in every window because nothing
gates it. The register clock pins read lower in busy than in idle. The
flip-flops' clock-pin tables depend on the state of their other pins, which
may explain it, but this was not traced.

Each partition copy counts with its own power for the window and the
clock-tree cells at the top that feed only that copy. The SRAM rows are
part of the unit above them.

.. list-table:: Top power by unit, leakage included (mW)
   :header-rows: 1

   * - unit
     - interval
     - busy
     - idle
   * - ``u_beam0``
     - 10.436
     - 36.361
     - 3.972
   * - ``u_beam1``
     - 10.421
     - 36.222
     - 3.985
   * - ``u_beam2``
     - 10.369
     - 36.121
     - 3.944
   * - ``u_beam3``
     - 10.368
     - 36.062
     - 3.956
   * - clock tree above several units
     - 6.248
     - 6.248
     - 6.248
   * - ``g_lane[*].u_framer``, four lanes
     - 4.077
     - 7.007
     - 3.514
   * - ``g_lane[*].u_fifo``, four lanes
     - 4.072
     - 5.726
     - 3.838
   * - ``u_output_stage``
     - 2.151
     - 2.692
     - 2.046
   * - ``u_merger``
     - 1.849
     - 3.369
     - 1.518
   * - of it ``u_buffer_high`` (512x64 SRAM)
     - 0.051
     - 0.277
     - 0.000
   * - of it ``u_buffer_low`` (512x64 SRAM)
     - 0.050
     - 0.274
     - 0.000
   * - ``u_status``
     - 1.074
     - 1.089
     - 1.078
   * - ``u_join``
     - 0.850
     - 1.149
     - 0.818
   * - ``g_beam[*].u_to_beam``, four copies
     - 0.833
     - 1.216
     - 0.785
   * - ``g_beam[*].u_from_beam``, four copies
     - 0.798
     - 0.968
     - 0.768
   * - ``u_weight_table``
     - 0.606
     - 0.640
     - 0.618
   * - of it ``u_table`` (256x32 SRAM)
     - 0.001
     - 0.016
     - 0.000
   * - ``g_beam[*].u_weight_to_beam``, four copies
     - 0.468
     - 0.434
     - 0.498
   * - ``u_register_port``
     - 0.413
     - 0.414
     - 0.413
   * - ``u_apb_slave``
     - 0.275
     - 0.275
     - 0.275
   * - reset synchronizers
     - 0.017
     - 0.017
     - 0.017

What the top spends while it waits
----------------------------------

Between firings the top's clock reaches every register except those behind
the merger's two capture gates, which stay closed. The SRAMs' ``A_CLK`` pins
toggle on every cycle, but with their memory enable low the three top SRAMs
take 0.001 mW. Of the 2,808 top registers, 744 change state in the idle
window, each at most a few times as the firing's last samples drain through
the lanes, the join and ``u_to_beam``. The combinational logic takes 0.7 uW.

The table gives each unit's idle power with leakage, the idle power left if
``clk`` were stopped at the unit (its leakage), and the number of cycles
between the next firing's first sample at the lanes and the first cycle in
which the unit must act on it. The partitions count here with their clock
tree at the top and their own idle power of 3.882 mW.

.. list-table:: Top units while idle
   :header-rows: 1

   * - unit
     - idle (mW)
     - left with ``clk`` stopped (mW)
     - registers, of them changing state
     - notice (cycles)
     - must stay awake
   * - clock tree above several units
     - 6.248
     - 0.000
     -
     -
     - no
   * - ``u_beam0`` to ``u_beam3``, each
     - 3.944 to 3.985
     - 0.007
     -
     - 4
     - no
   * - ``u_output_stage``
     - 2.046
     - 0.000
     - 270, 0
     - 46
     - no
   * - ``u_merger``
     - 1.518
     - 0.002
     - 342, 0
     - 45
     - no
   * - ``u_status``
     - 1.078
     - 0.000
     - 164, 8
     - 0
     - yes
   * - ``g_lane[*].u_fifo``, each
     - 0.929 to 0.990
     - 0.000
     - 155 to 159, 43 to 57
     - 1
     - no
   * - ``g_lane[*].u_framer``, each
     - 0.818 to 0.944
     - 0.000
     - 145, 53 to 56
     - 0
     - yes
   * - ``u_join``
     - 0.818
     - 0.000
     - 162, 121
     - 2
     - no
   * - ``u_weight_table``
     - 0.618
     - 0.000
     - 108, 13
     - 3
     - yes
   * - ``u_register_port``
     - 0.413
     - 0.000
     - 80, 0
     - 0
     - yes
   * - ``u_apb_slave`` (``pclk``)
     - 0.275
     - 0.000
     - 81, 0
     - 0
     - yes
   * - ``g_beam[*].u_to_beam``, each
     - 0.193 to 0.205
     - 0.000
     - 39, 32 to 36
     - 3
     - no
   * - ``g_beam[*].u_from_beam``, each
     - 0.175 to 0.209
     - 0.000
     - 32 to 39, 0
     - 44
     - no
   * - ``g_beam[*].u_weight_to_beam``, each
     - 0.124 to 0.125
     - 0.000
     - 25, 13
     - 27
     - no
   * - reset synchronizers
     - 0.018
     - 0.000
     - 6, 0
     - 0
     - yes

Leakage at the top is 0.035 mW in all, 0.028 mW of it in the partitions, so
stopping ``clk`` at a top unit leaves nearly nothing. The notice is the
number of cycles after the lanes accept the next firing's first sample at
which the unit first receives it, measured by the lag probe on the
interval run: the lane FIFOs take it 1 cycle later, the join's head 2, its
admission and the weight table's read 3, the partitions 4, the weights
reach the partitions at 28, their first output reaches ``u_from_beam`` at
44, the merger at 45 and the output stage at 46, and ``sc_valid`` rises at
47.

These units must stay awake between firings:

- ``u_apb_slave`` and the ``clk`` side of ``u_register_port``, because the
  interface allows an APB access at any time, and the weight table, which
  serves APB reads and writes of ``WEIGHT[k]`` while idle.
- The framers, which wait for the next firing's first sample and get no
  notice of it. A gate for them would have to open on ``bf_valid`` in the
  cycle in which it arrives.
- ``u_status``, which keeps ``ERROR_b``, ``FIRINGS_b`` and
  ``OUTPUT_STATUS``. Its counters change only on events of a firing and on
  a clear over APB, so its clock could be gated by those events, but an
  APB clear can come at any time.
- The reset synchronizers, so that a reset can be released at any time.

Every other unit could have its clock stopped between firings and woken by
the lanes' ``bf_valid`` with at least one cycle to spare, by the notice in
the table. The units that must stay awake take 5.9 mW of the top's 38.3 mW
while idle, 4.6 mW of it in the framers and ``u_status``, almost all in
their registers' clock pins, which a gate enabled by their own events could
recover. The rest, 32.4 mW, includes the partitions' 15.5 mW and the
6.25 mW of the clock tree above several units, part of which still feeds
the units that stay awake.

Flat reading of the top
-----------------------

The sign-off check simulates the partitions as RTL and counts each copy at a
fixed figure. ``make power-flat-top`` reads the same windows flat instead: the
top and its four partition copies are linked as final netlists with their
typical parasitics, as the flat timing check links them, and every pin takes
its activity from a gate-level run of the top bench's ``interval`` run on
those netlists. It compares each window with the sign-off runs of ``make
signoff-interval-top``, which must have run first. ``make
power-flat-workload`` does the same for the workload run, against ``make
signoff-power-workload-top``.

.. list-table:: Top power read flat (run 032)
   :header-rows: 1

   * - window
     - flat (mW)
     - sign-off (mW)
     - difference
     - each copy, flat (mW)
   * - interval
     - 65.174
     - 65.324
     - -0.23%
     - 10.237 to 10.287
   * - busy
     - 175.522
     - 176.009
     - -0.28%
     - 35.724 to 35.952
   * - idle
     - 38.232
     - 38.291
     - -0.15%
     - 3.882
   * - workload run
     - 147.593
     - 169.313
     - -12.83%
     - 29.415 to 29.433

Every one of the 359,034 pins has its activity from the simulation in each
window. The top's own cells agree with sign-off within 0.5% in every class
of more than 0.01 mW, and every top unit but the weight table within 0.2%.
These differences of more than 2% remain:

- In the workload run each copy takes 15.6% less than the 34.86 mW that
  sign-off counts, because the partition's own workload run fires its eight
  firings in 285.6 us and the top's in 349.0 us. The partition's energy
  spread over the top's run, with its idle power for the rest, gives
  29.24 mW per copy, 0.6% from the flat figure. The top's sign-off power on
  the workload run therefore reads about 22 mW high.
- ``u_weight_table`` is 8.6% (interval) and 11.2% (idle) below sign-off,
  0.06 mW. Its 32 ``read_data`` registers take 2.50 uW each flat and
  5.02 uW in sign-off, with the same activity on every pin. OpenSTA gives
  2.50 uW with either activity, so the difference lies inside the sign-off
  check's evaluation and was not traced.
- OpenSTA gives the SRAMs' read data outputs no switching power, which
  sign-off counts (1.1 uW at the weight table's SRAM, about 4 uW for each
  partition SRAM while busy). The flat busy figure is about 0.07 mW low for
  this reason.

The simulation runs the bench under Verilator on the kit's cell and SRAM
models, which ``scripts/sim/gate_models.py`` rewrites into the build folder.
It wires the delayed nets of the timing checks to their pins, because
Verilator leaves those of ``$recrem`` unconnected, and it delays every flop
and SRAM output by 10 ps, so that a flop behind a deeper clock buffer does
not take the data of the same edge. The simulation has two states, so the
SRAM contents and every flop start at zero. Verilator writes activity from
time 0 only, so each window is the difference of two dumps of the same run.
The reading fails when the bench fails, when a window's figure is missing,
when ``scan_en``, ``test_mode`` or a ``scan_in`` bit rises, or when fewer
than 95% of the pins have activity from the simulation. ``make
test-power-flat-negative`` shows each of these failures on a bad input.
