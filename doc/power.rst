Power over the firing interval
==============================

The block is busy for about 36 us of each 195 us firing interval. The
sign-off power figure comes from the workload run, which fires back to back,
so it gives the busy power only. This page gives the partition's power over
a whole interval, where it goes and what it spends while it waits. The
figures come from run 030 at the typical corner, on release 1.1's partition.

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
energy within 0.1%.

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

The APB slave, the framers that wait for the next firing and the status
counters must stay clocked between firings. ``make power-cell-map-top`` maps
the top's cells the same way, with the four partitions as units
``u_beam0`` to ``u_beam3``. ``make power-breakdown-top-windows`` reads the
top's interval, busy and idle power checks of release 1.1
(``mltc_top_output_status_interval``, ``_busy`` and ``_idle`` in the
interval build folder), and counts each partition copy at the partition's
own run of the same window under the top's bench (``mltc_beam_top_*``),
because the sign-off table gives a hardened block no power of its own.

On the first such runs (run 030) the top's cells take 22.8 mW while idle
without the partitions, of which 6.25 mW is the clock tree above several
units and 13.0 mW the registers, almost all of it their clock pins, since
only two clock gates sit at the top. The top's own interval power is not yet recorded by a
run of this project, so these figures are estimates.
