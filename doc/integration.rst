BOTEIN-MLTC integration notes
=============================

``mltc_top`` reaches the chip as one hard block of 3,561.12 x 2,373.84 um on
IHP SG13G2, clocked at 115 MHz on ``clk`` and 40 MHz on ``pclk``. Inside it
the partition ``mltc_beam`` is placed four times (``u_beam0`` to ``u_beam3``),
beside three SRAM macros of the top, and each partition holds four SRAM
macros of its own. The function is given in the BOTEIN-MLTC specification and
the ports and registers in the BOTEIN-MLTC interface. This guide gives what
you need to place, connect, clock, reset, power and test the block in a chip.

Figures come from run 020, the release run at commit ``6a12bb5``, unless
they name another run, and each table of figures names the file it was taken
from. Release 1.0.1 (run 022, commit ``16d8943``) keeps the RTL, pins, outline
and macro places of run 020 and rebuilt the top against corrected timing
models. Its timing models and their check against flat timing are given
below, and its other figures are in its run record. Release 1.1 (run 024)
adds ``OUTPUT_STATUS`` to the release 1.0.1 top as an ECO; what it changes
for you is in the section "Release 1.1".

Release 1.1
-----------

Release 1.1 adds one register, ``OUTPUT_STATUS`` at 0x030 in the ``clk``
domain, which counts the cycles in which the scan converter holds the output
back and those in which admission waits for the merger's buffer (the
BOTEIN-MLTC interface, section Output status). Nothing else changes for you:
the ports, their pins and order, the outline, the partition and its views,
the macros and their places, the clock tree of the release 1.0.1 top and
the latency, throughput and order of every beat are those of release 1.0.1.
The change was made as an ECO on the release 1.0.1 top's routed database:
770 cells added and 296 removed, no start cell moved or resized, 1,931 nets
rerouted (run 025, the sign-off command's frozen check). Four registers of
the output stage (``sc_data[67]``, ``[83]``, ``[86]``, ``[94]``) are clocked
one buffer later than in release 1.0.1. Release 1.1 signs off with setup
+0.096 ns at slow and hold +0.049 ns at fast, static IR drop 0.40% and
169.3 mW on the workload, timed with the kit's own standard-cell Liberty
(run record "Run 026: the sign-off command's standard-cell Liberty"); with
the older revision that the sign-off command reads by default, run 025 read
+0.243 ns and +0.065 ns.

``make handoff`` writes the top's views from the ECO's database, so the
views in ``build/handoff/mltc_top/`` are those of release 1.1. Scan chains
17 and 18 are 15 and 17 flops longer: the new registers sit ahead of each
chain's original last flop, which still drives ``scan_out``. The figures of
release 1.1 are in the run record "Run 024: release 1.1"; those below are of
release 1.0 and 1.0.1 unless marked.

Release 2.0
-----------

Release 2.0 stops the clock of every unit that has nothing to do. Each
partition gates its own clock at its clock pin with ``u_gate_core``, and the
top gates the clock of each framer lane, of each datapath unit, of the weight
table and of its status counters and register data. The outline, the macro
places, the power grid, the latency of 40 cycles and the firing of 4,096
cycles are those of release 1.1, and the block needs no notice before a
firing and no register write to use the gates. Two things change at the
ports. The scan pins of chains 0 to 15 have moved from the west and east
edges to the south edge (Pins, below). And a lane that loses, gains or cuts
a firing start now costs the firings around it rather than the alignment of
every later beat: the top stops the lanes, drops what it cannot pair, and
starts again at a firing that all four lanes reach together, whose first
beat carries ``frame_start`` (BOTEIN-MLTC specification, section Top,
Slips). A scan converter that counts firings inside a frame must start its
count again at that beat. The four beamformer lanes must keep one firing
schedule, so that a lane that the top held back sends its later firings as
soon as it can. A firing start in the first four lines of a firing, as an
extra start or after a cut, makes the top give up until all four lanes have
paused for 64 cycles, so with firings back to back no firing passes until
the traffic pauses. The same holds for a cut in the first four lines of a
firing that a lane discards while the lanes realign, and for fewer than four
lines of samples sent after the end of a firing. The gates' test enables are on ``scan_en``, so shift
clocks every chain as before, and the chains and their lengths follow the
netlist as in earlier releases.

What changes for you is the current. Between firings the block draws little
more than its always-on clock branch and leakage, and the first sample of a
firing opens the gates of the framers at once and those of the datapath over
the following 46 cycles, so the supply sees a step from the idle to the busy
current within about 50 cycles at each firing's start. The figures of the
release and the step they give are in the power guide, section "Release
2.0": about 2.2 mW between firings and 178 mW while busy at the typical
corner (run 035).

``make handoff`` wrote the views of run 039's layouts, and every view read
back. ``make handoff-model-check`` passes for both models at both corners:
every difference of the partition's model is pessimistic, by at most
0.029 ns at slow and 0.015 ns at fast; the top's model lies between
+0.011 ns and -0.080 ns at slow and +0.010 ns and -0.044 ns at fast. The tables of this guide other than the pin tables are
release 1.1's.

Hand-off views
--------------

``make handoff`` writes the views of both levels, one folder a level, and
then reads every view back. It fails on any view that does not read.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/mltc_top/`` (``mltc_beam`` alike)
     - content
   * - layout
     - ``mltc_top.gds``
     - the whole layout, partitions included
   * - abstract
     - ``mltc_top.lef``
     - pins, layers, obstructions and supply pins, and for the top the
       keep-out
   * - timing models
     - ``mltc_top_slow.lib``, ``mltc_top_typ.lib``, ``mltc_top_fast.lib``
     - one Liberty model a corner, each written in a session of its own,
       with the clock insertion delay, check and clock-to-output tables
       over the clock pin's edge and the input edge or load, and a latest
       and an earliest clock-to-output arc for each output
   * - netlist
     - ``mltc_top.v``
     - the final netlist
   * - netlist with supplies
     - ``mltc_top_supply.v``
     - the final netlist with ``VDD`` and ``VSS`` pins, fill cells left out
   * - parasitics
     - ``mltc_top_slow.spef``, ``mltc_top_typ.spef``, ``mltc_top_fast.spef``
     - one SPEF a corner
   * - constraints
     - ``mltc_top_func_slow.sdc`` and so on, one a mode (``func``,
       ``shift``) and corner
     - plain SDC that reads without the sign-off command's SDC procedures
   * - list of files
     - ``manifest.txt``
     - each file with its size and the start of its SHA-256 sum

The constraints are written once for each corner because the port budgets
count from the register whose clock arrival is nearest the mean, and that
register differs between corners. Each file's header names the corner and
the reference registers.

Each Liberty model and each SPEF holds one corner. The flow extracts the
layout once with the kit's nominal rules and scales the capacitance for each
corner, leaving the resistance nominal.

The models and every figure of the flow were timed with the kit's own
standard-cell Liberty under ``$PDK_ROOT`` (``sg13g2_stdcell``, revision
0.1.4); time the views with the same files. An older revision (0.1.3),
which the sign-off command reads unless its configuration names the kit's
file, times the cells faster: 0.147 ns on the top's worst output-stage path
(run record "Run 026: the sign-off command's standard-cell Liberty"). The
sign-off configurations name the kit's file for every corner.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM macros
     - wire capacitance
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12 times nominal
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88 times nominal

The readback loads the abstract and both netlists in OpenROAD, each Liberty
model and SPEF in OpenSTA with no warning allowed, each SDC in OpenSTA
against the netlist, and the GDS in KLayout, where the top cell must match
the abstract's size and keep every layer open where the abstract does.
``make test-handoff-negative`` spoils one view at a time and checks that
the readback fails on each.

The netlist with supplies cannot be linked with its supply pins, because
the kit's cell Liberty has no ``pg_pin``. The readback instead checks from
the text that every instance ties each supply pin of its LEF to ``VDD`` or
``VSS``. The timing models carry ``VDD`` and ``VSS`` as plain input pins.

Timing models against flat timing
---------------------------------

The top is signed off against the partition's Liberty model, and you time the
block against the top's. Both are written by ``flow/common/timing_model.tcl``.
It measures every setup and hold constraint with the 5% derates in place and
every clock-to-output arrival without them, since your timer derates a
model's delay arcs as it does any cell's. The tables run over the edge at the
clock pin and over the input edge or the output load. Each output has two
clock-to-output arcs, the latest path and the earliest, each under an
always-true condition (``clk | !clk`` and ``!clk | clk``), so that a timer
takes the later for setup and the earlier for hold. Note that a timer which
keeps only one of two arcs between the same pins would use the first, the
latest, for hold as well. The resets are bounded by a maximum delay that
ignores clock latency, so their constraint is the arrival plus the recovery
margin, and you must bound them the same way. Every table carries a guard
band on the pessimistic side, 0.015 ns at slow, 0.012 ns at typical and
0.010 ns at fast in the partition's model and 0.025, 0.018 and 0.012 ns in
the top's.

``make handoff-model-check`` times the same paths both ways, with the model
and flat with the netlists and their SPEF, and compares them pin by pin. It
fails where a model is more than 0.020 ns optimistic or 0.150 ns pessimistic.
An input's setup and hold slack on either side is that of its worst path, as
a path report gives it, from the top's port, through the first cells inside
a copy, or to the model's pin. A pin's own slack, read off the timing graph,
does not follow each path's capture clock inside a copy: at the first cell
of ``u_beam2``'s ``in_valid`` it read a hold slack of 1.712 ns where the
worst path through that cell has 1.415 ns, which made the partition's model
look 0.312 ns pessimistic (run 039).
The top's constraints count its port budgets from the register nearest the
mean clock arrival. With the model, as in the top's sign-off, that register
is one of the top's; flat, the partitions' registers count too and the
choice can fall on one of theirs. The flat side therefore counts from the
registers that the model side chose, so that a path from a top input port
starts at the same time on both sides.

.. list-table:: Model less flat timing, run 025 (ns, positive is optimistic)
   :header-rows: 1

   * - check
     - partition, slow
     - partition, fast
     - top, slow
     - top, fast
   * - input setup
     - +0.013 to -0.088
     - +0.006 to -0.043
     - +0.017 to -0.026
     - +0.013 to -0.012
   * - input hold
     - -0.020 to -0.035
     - -0.011 to -0.022
     - -0.031 to -0.087
     - -0.019 to -0.052
   * - output, late arrival
     - -0.024 to -0.047
     - -0.012 to -0.027
     - -0.035 to -0.092
     - -0.020 to -0.054
   * - output, early arrival
     - +0.019 to -0.005
     - +0.008 to -0.007
     - +0.019 to -0.009
     - +0.014 to -0.001

Every pin of both models lies within the bounds; the top's model is release
1.1's. In run 022 the partition's four scan inputs had read 0.033 ns
optimistic for setup at slow: the flat side had counted the top's input
budgets from a partition register 0.024 ns later than the model side's
(run record "Runs 024 and 025: release 1.1"). The models of release 1.0
were up to 0.374 ns optimistic (the setup of ``rst_n``), because the stock
writer left the derates out of its checks and measured from ideal edges
(run record "Run 021: the partition's timing model against flat timing").

Signed-off figures
------------------

The sign-off command writes ``build/signoff/mltc_beam/report.json`` and
``build/signoff/mltc_top/report.json``, which hold each level's verdict, its
figures and every check with its items and notes. ``make signoff
SIGNOFF_ARGS=--record`` copies the main figures to ``runs/signoff.csv``, and
the run record of each run gives its verdicts, what changed and what failed.
In run 020 both levels gave SIGNOFF PASS, with ``--record`` and again with
``--release``, and flat timing of the whole block passed in both modes (run
record "Run 020: make signoff from a clean checkout, release 1.0").

.. list-table:: Run 020, from the two ``report.json`` files
   :header-rows: 1

   * - figure
     - ``mltc_beam``
     - ``mltc_top``
   * - setup slack, slow corner, function (ns)
     - +0.136
     - +0.193
   * - hold slack, fast corner (ns)
     - +0.056
     - +0.037
   * - die (um)
     - 1,474.56 x 979.02
     - 3,561.12 x 2,373.84
   * - placed cells
     - 22,159
     - 14,743
   * - workload power, typical corner (mW)
     - 34.5
     - 167.3, the four partitions included
   * - static IR drop on ``VDD``
     - 0.20%
     - 0.40%

Flat timing of the top with its partitions as netlists, at the slow corner
for setup and the fast corner for hold, left +0.036 ns of setup and
+0.024 ns of hold on the top's own paths, +0.453 ns and +0.182 ns or more
between the levels, and +0.145 ns and +0.031 ns inside the partitions
(``build/own_checks/flat_timing_CORNER.txt``).

Pins
----

Every signal pin of the top lies on its west, south or east edge, and none
on the north edge. The beamformer lanes enter on the west edge beside the
spine, the scan converter output leaves on the east edge, and ``clk`` enters
at the south end of the channel between ``u_beam2`` and ``u_beam3``. The
resets, the test pins, the top's own scan chains and the APB port lie on the
south edge below the east strip. The chains that pass through the partitions
also enter and leave on the south edge, at the outer corner of their
partitions' column: chains 0 to 3 and 8 to 11 at the die's southwest corner,
and chains 4 to 7 and 12 to 15 just east of ``u_beam3``. Every signal layer
is blocked over a partition, so a wire from the south edge to a partition's
pins passes beside its column wherever the pin stands. Each bus runs in bit
order, and consecutive pins alternate between two layers.

The tables of pins, supply pins, macro placement and the keep-out are
generated by ``scripts/doc/pin_table.py`` from the database that each one
names. To bring them to a later run, renew them in place from the repository
root, and use ``--check`` instead of ``--update`` to fail when they are
stale:

.. code-block:: sh

   python3 scripts/doc/pin_table.py build/top/final.odb build/beam/final.odb \
     --run NNN --update doc/integration.rst

.. generated by scripts/doc/pin_table.py: mltc_top pins

Generated by ``scripts/doc/pin_table.py`` from ``build/top/floorplan.odb``. The
floorplan stage is the only one that places pins. Each of the 423 signal pins
is 0.20 um wide and 0.80 um deep.

.. list-table:: West edge, south to north
   :header-rows: 1

   * - port
     - dir
     - pins
     - layer
     - y first (um)
     - y last (um)
     - pitch (um)
   * - ``bf_valid[0:3]``
     - input
     - 4
     - Metal3, Metal5 in turn
     - 1153.32
     - 1154.58
     - 0.42
   * - ``bf_ready[0:3]``
     - output
     - 4
     - Metal3, Metal5 in turn
     - 1155.00
     - 1156.26
     - 0.42
   * - ``bf_tag[0:23]``
     - input
     - 24
     - Metal3, Metal5 in turn
     - 1156.68
     - 1166.34
     - 0.42
   * - ``bf_data[0:127]``
     - input
     - 128
     - Metal3, Metal5 in turn
     - 1166.76
     - 1220.10
     - 0.42

.. list-table:: South edge, west to east
   :header-rows: 1

   * - port
     - dir
     - pins
     - layer
     - x first (um)
     - x last (um)
     - pitch (um)
   * - ``scan_in[0:3]``
     - input
     - 4
     - Metal2, Metal4 in turn
     - 3.84
     - 5.28
     - 0.48
   * - ``scan_out[0:3]``
     - output
     - 4
     - Metal2, Metal4 in turn
     - 5.76
     - 7.20
     - 0.48
   * - ``scan_in[8:9]``
     - input
     - 2
     - Metal2, Metal4 in turn
     - 7.68
     - 8.16
     - 0.48
   * - ``scan_out[8:9]``
     - output
     - 2
     - Metal2, Metal4 in turn
     - 8.64
     - 9.12
     - 0.48
   * - ``scan_in[10:11]``
     - input
     - 2
     - Metal2, Metal4 in turn
     - 9.60
     - 10.08
     - 0.48
   * - ``scan_out[10:11]``
     - output
     - 2
     - Metal2, Metal4 in turn
     - 10.56
     - 11.04
     - 0.48
   * - ``clk``
     - input
     - 1
     - Metal2
     - 1496.16
     - 1496.16
     -
   * - ``scan_in[4:7]``
     - input
     - 4
     - Metal2, Metal4 in turn
     - 2980.80
     - 2982.24
     - 0.48
   * - ``scan_out[4:7]``
     - output
     - 4
     - Metal2, Metal4 in turn
     - 2982.72
     - 2984.16
     - 0.48
   * - ``scan_in[12:15]``
     - input
     - 4
     - Metal2, Metal4 in turn
     - 2984.64
     - 2986.08
     - 0.48
   * - ``scan_out[12:15]``
     - output
     - 4
     - Metal2, Metal4 in turn
     - 2986.56
     - 2988.00
     - 0.48
   * - ``rst_n``
     - input
     - 1
     - Metal2
     - 3096.00
     - 3096.00
     -
   * - ``test_mode``
     - input
     - 1
     - Metal4
     - 3096.48
     - 3096.48
     -
   * - ``scan_en``
     - input
     - 1
     - Metal2
     - 3096.96
     - 3096.96
     -
   * - ``scan_in[16:19]``
     - input
     - 4
     - Metal4, Metal2 in turn
     - 3097.44
     - 3098.88
     - 0.48
   * - ``scan_out[16:19]``
     - output
     - 4
     - Metal4, Metal2 in turn
     - 3099.36
     - 3100.80
     - 0.48
   * - ``pclk``
     - input
     - 1
     - Metal4
     - 3101.28
     - 3101.28
     -
   * - ``presetn``
     - input
     - 1
     - Metal2
     - 3101.76
     - 3101.76
     -
   * - ``apb_psel``
     - input
     - 1
     - Metal4
     - 3102.24
     - 3102.24
     -
   * - ``apb_penable``
     - input
     - 1
     - Metal2
     - 3102.72
     - 3102.72
     -
   * - ``apb_pwrite``
     - input
     - 1
     - Metal4
     - 3103.20
     - 3103.20
     -
   * - ``apb_pready``
     - output
     - 1
     - Metal2
     - 3103.68
     - 3103.68
     -
   * - ``apb_pslverr``
     - output
     - 1
     - Metal4
     - 3104.16
     - 3104.16
     -
   * - ``apb_paddr[0:11]``
     - input
     - 12
     - Metal2, Metal4 in turn
     - 3104.64
     - 3109.92
     - 0.48
   * - ``apb_pwdata[0:31]``
     - input
     - 32
     - Metal2, Metal4 in turn
     - 3110.40
     - 3125.28
     - 0.48
   * - ``apb_prdata[0:31]``
     - output
     - 32
     - Metal2, Metal4 in turn
     - 3125.76
     - 3140.64
     - 0.48

.. list-table:: East edge, south to north
   :header-rows: 1

   * - port
     - dir
     - pins
     - layer
     - y first (um)
     - y last (um)
     - pitch (um)
   * - ``sc_valid``
     - output
     - 1
     - Metal3
     - 1158.36
     - 1158.36
     -
   * - ``sc_ready``
     - input
     - 1
     - Metal5
     - 1158.78
     - 1158.78
     -
   * - ``sc_tag[0:5]``
     - output
     - 6
     - Metal3, Metal5 in turn
     - 1159.20
     - 1161.30
     - 0.42
   * - ``sc_data[0:127]``
     - output
     - 128
     - Metal3, Metal5 in turn
     - 1161.72
     - 1215.06
     - 0.42

.. end of generated text

``apb_paddr[1:0]`` connect to nothing inside, because every register is a
whole word. In the final database of run 014 every other input drives one
buffer, except ``test_mode``, which drives the select pins of the three
reset synchronizers directly. No antenna diode stands at the top's ports.

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other, and every crossing
between them is synchronized inside the block. The ``clk`` pin drives 79.1 fF
of wire, about 1 mm up the channel, to one ``sg13g2_buf_16`` at the root of
the tree, and ``pclk`` drives 39.9 fF to one ``sg13g2_buf_16`` (typical
extraction, ``build/top/mltc_top_typ.spef``).

The insertion delay below is the mean clock arrival over the top's own
registers after routing. The other columns give the range over the registers
that the top's ports reach, where a partition counts with the earliest
register of its timing model, from
``build/own_checks/port_skew_top_CORNER_registers.rpt``.

.. list-table:: Run 020, from ``build/own_checks/port_skew_top_CORNER.txt``
   :header-rows: 1

   * - corner
     - ``clk`` mean (ns)
     - ``clk`` port registers (ns)
     - ``pclk`` mean (ns)
     - ``pclk``, ``apb_`` registers (ns)
   * - slow
     - 2.902
     - 2.561 to 3.109
     - 1.292
     - 1.283 to 1.301
   * - typ
     - 1.823
     - 1.604 to 1.943
     - 0.865
     - 0.859 to 0.871
   * - fast
     - 1.224
     - 1.065 to 1.296
     - 0.610
     - 0.605 to 0.615

The sign-off report's ``clock_arrival`` figures agree with these within 1 ps.

Inside the block the partitions' registers are clocked with the top's own on
average. The mean clock arrival at each partition's registers lies within
0.05 ns of the mean at the top's registers at the slow corner, which
``make check-port-skew-flat`` checks on the flat netlist, so the mean over
every register of the block equals the top's own mean to within a few
picoseconds. The figures above therefore hold whether you time the block
with the partitions as models or flat.

The port budgets count from that mean arrival, not from the edge at the pin.
In the SDC, ``at_mean_arrival`` gives every ``set_input_delay`` and
``set_output_delay`` the clock pin of the register nearest the mean as its
reference, so an input budget of 3.9 ns means that data must reach the
``bf_`` pins within 3.9 ns of the edge as the block's registers see it. At the
slow corner that is 2.902 ns after the edge reaches ``clk``.

.. list-table:: Port budgets, from ``flow/sdc/mltc_top.sdc``
   :header-rows: 1

   * - ports
     - clock
     - input, max (ns)
     - output, max (ns)
     - min (ns)
   * - ``bf_valid``, ``bf_data``, ``bf_tag``, ``bf_ready``
     - ``clk``
     - 3.9
     - 3.9
     - 0
   * - ``sc_ready``, ``sc_valid``, ``sc_data``, ``sc_tag``
     - ``clk``
     - 3.5
     - 3.5
     - 0
   * - ``apb_`` ports
     - ``pclk``
     - 11.0
     - 11.0
     - 0
   * - ``scan_in``, ``scan_out`` [0:18]
     - ``clk``
     - half the period
     - half the period
     - 0
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``pclk``
     - half the period
     - half the period
     - 0
   * - ``rst_n``, ``presetn``
     - none
     - 8.695, without clock latency
     -
     - no hold check

Your clock tree must therefore bring the edge to ``mltc_top/clk`` earlier
than to the chip's registers that talk to the block, by the mean insertion
delay of each corner, so that both sides are clocked together. Treat the
clock pin as a sink with that delay (the Liberty models carry the range as
the pin's minimum and maximum clock-tree path), and balance it at every
corner, since the delay falls from 2.902 ns at the slow corner to 1.224 ns
at the fast one. The same holds for ``pclk``. If your interface registers
are clocked when the edge reaches the pin instead, every output budget
shrinks by the insertion delay (for ``sc_`` at the slow corner from 3.5 ns
to about 0.60 ns), and every input needs that much hold delay.

The SDC drives every input with ``sg13g2_buf_2`` and loads every output with
20 fF. Setup uncertainty is 0.26 ns, hold uncertainty 0.05 ns, and cells and
wires are derated by 5% each way. The insertion delays above were measured
with that driver at the clock pins, and a weaker driver or a long wire ahead
of a pin slows the edge and lengthens them.

Resets
------

Each domain has its own reset, active low. A reset asserts at once and is
released through a two-flop synchronizer of its own domain, so any low pulse
is a reset and its clock must run for the release to finish. The
specification's section Clocks and resets and the interface's section Resets
give the full behaviour.

.. list-table::
   :header-rows: 1

   * - reset
     - alone it does
   * - ``rst_n``
     - Clears the framers, FIFOs, partitions, merger and the error and firing
       counters, and holds ``bf_ready`` and ``sc_valid`` low. The weight table
       keeps its contents. The next firing has no stored partner, and after
       the release the framers resynchronize. An APB access to the ``clk``
       domain completes with ``apb_pslverr`` and no effect.
   * - ``presetn``
     - Clears the APB slave, which takes no transfer while ``apb_pready`` is
       low. The ``clk`` domain keeps its weights, counters and traffic, and an
       access already passed to it completes there.

The weight table has no reset, and its contents after power-up are
undefined. At power-up, release the block in this order:

#. Hold both resets low while the supply and both clocks come up.
#. Release ``rst_n`` and ``presetn``, in either order. The ``clk`` domain
   leaves reset two ``clk`` edges after ``rst_n`` rises, and the ``pclk``
   domain's copy of ``rst_n`` two ``pclk`` edges after it. Until then an
   access to the ``clk`` domain completes with ``apb_pslverr``.
#. Write all 256 words of the weight table over APB, and check that no
   write ended with ``apb_pslverr``.
#. Keep all four ``bf_valid`` low together for at least 64 ``clk`` cycles,
   then start each lane with a firing start. The framers discard samples
   until they have seen those 64 idle cycles.

After a later ``rst_n`` alone, only the last step is needed again. After
``presetn`` alone, nothing needs to be repeated.

Power
-----

The block has one supply, ``VDD`` (1.2 V, and 1.08 V and 1.32 V at the slow
and fast corners), and one ground, ``VSS``. The
SRAMs' array supply is joined to ``VDD`` inside. The top's supply pins are
horizontal TopMetal2 straps across the whole core.

.. generated by scripts/doc/pin_table.py: mltc_top supply

Generated by ``scripts/doc/pin_table.py`` from ``build/top/final.odb`` of run
020.

.. list-table::
   :header-rows: 1

   * - net
     - kind
     - layer
     - shapes
     - direction
     - width (um)
     - pitch (um)
     - centres (um)
     - extent (um)
   * - ``VDD``
     - power
     - TopMetal2
     - 29
     - horizontal
     - 4.00
     - 80.00
     - y 71.34 to 2311.34
     - 11.52 to 3549.60
   * - ``VSS``
     - ground
     - TopMetal2
     - 30
     - horizontal
     - 4.00
     - 80.00
     - y 31.34 to 2351.34
     - 11.52 to 3549.60

.. end of generated text

.. list-table:: Grids, from ``flow/top/pdn.tcl`` and ``flow/beam/pdn.tcl``
   :header-rows: 1

   * - level
     - layer
     - use
     - width (um)
     - pitch (um)
   * - top
     - TopMetal2
     - horizontal straps and supply pins
     - 4.0
     - 80.0
   * - top
     - TopMetal1
     - straps, joined to TopMetal2 and to the Metal1 rails
     - 2.2
     - 75.6
   * - top
     - Metal5
     - straps over the SRAMs, joined to their Metal4 pins and to TopMetal1
     - 2.2
     - 20.0
   * - top
     - Metal1
     - rails along the rows
     - 0.44
     -
   * - partition
     - TopMetal1
     - vertical straps and supply pins, reached by the top's TopMetal2
     - 2.2
     - 75.6
   * - partition
     - Metal5
     - straps over the SRAMs, joined to their Metal4 pins and to TopMetal1
     - 2.2
     - 20.0
   * - partition
     - Metal1
     - rails along the rows
     - 0.44
     -

The static IR-drop limit of 3% is shared, 2% in the partition and 1% at the
top. Each level's drop is computed in its own sign-off run, so the two are
added.

.. list-table:: Run 020, from the ``ir`` items of the two ``report.json`` files
   :header-rows: 1

   * - level
     - share
     - ``VDD``
     - ``VSS``
   * - partition
     - 2%
     - 0.20% (2.38 mV)
     - 0.18% (2.21 mV)
   * - top
     - 1%
     - 0.40% (4.76 mV)
     - 0.14% (1.67 mV)
   * - sum
     - 3%
     - 0.60%
     - 0.32%

The sign-off runs above feed each TopMetal2 strap along its whole length,
as if the chip's grid met the block everywhere. A chip feeds the block only
where its ring or grid meets the straps, so the drop was also computed on
release 1.1's top with the supply fed at the strap ends alone (runs 029 and
031, ``make signoff-strap-ends signoff-strap-ends-variants``, at the
workload's 169.3 mW, with each partition copy at its own sign-off run's
34.86 mW). The feed points lie
2 um inside each end of a strap, at x = 13.52 um and x = 3547.60 um.

.. list-table:: Top drop with feeds at the strap ends only, run 031
   :header-rows: 1

   * - straps fed, per net
     - ends fed
     - ``VDD``
     - ``VSS``
     - within 1%
   * - every strap (80 um pitch)
     - both
     - 0.77% (9.20 mV)
     - 0.71% (8.47 mV)
     - yes
   * - every second strap (160 um)
     - both
     - 0.87% (10.4 mV)
     - 0.82% (9.88 mV)
     - yes
   * - every third strap (240 um)
     - both
     - 0.98% (11.7 mV)
     - 0.99% (11.9 mV)
     - yes, without margin
   * - every fourth strap (320 um)
     - both
     - 1.07% (12.9 mV)
     - 1.09% (13.1 mV)
     - no
   * - every strap
     - west only
     - 1.70% (20.4 mV)
     - 1.47% (17.6 mV)
     - no

The worst point lies near the middle of the core (x about 1,870 um), so the
drop comes mostly from the 1.8 mm run along each strap and little from the
pitch of the feeds. With the partition's 0.20% the sum stays within 3% in
every row that meets 1%. The chip must therefore meet every TopMetal2 strap
of ``VDD`` and ``VSS`` at both the west and the east edge, and must never
feed them at one edge only. Feeding every second strap of each net at both
ends is the sparsest feed with margin left.

On the workload of its bench at the typical corner release 1.1's top draws
169.3 mW, about 141 mA at 1.2 V. Of this, 139.9 mW are the macros, that is
the four partitions at 34.86 mW each and the three SRAMs of the top
(``runs/signoff.csv`` and the ``power`` figures of the top's sign-off
report). The partitions count there at their own workload run, which fires
faster than the top's, so the figure is on the safe side: read flat, the top
takes 147.6 mW on the same run (run 032). Over a whole firing interval it
averages 65.3 mW, with 176.0 mW while busy (run 031). No
decoupling cells are placed, because their Metal1 breaks rule M1.b of the
kit's DRC deck, so any decoupling must come from the chip.

Keep-out
--------

A square keep-out of a fifth of the die height sits at the northeast corner.
The block places no cell in it and routes no signal through it, and its
layers below TopMetal1 are obstructed there.

.. generated by scripts/doc/pin_table.py: mltc_top keepout

Generated by ``scripts/doc/pin_table.py`` from ``build/top/final.odb`` of run
020.

.. list-table::
   :header-rows: 1

   * - box (um)
     - size (um)
     - obstructed layers
     - inside it
   * - 3085.92, 1898.64 to 3561.12, 2373.84
     - 475.20 x 475.20
     - Metal1, Metal2, Metal3, Metal4, Metal5
     - 0 instances, supply straps on TopMetal1 (13), TopMetal2 (12), supply vias from TopMetal1 to TopMetal2 (78), no signal wire

.. end of generated text

Above the keep-out the block routes only its own supply, straps on
TopMetal1 and TopMetal2 joined by vias between the two, and no signal.
Metal1 to Metal5 inside it are left to the chip. Chip wiring on TopMetal1 and
TopMetal2 over the keep-out must keep clear of the block's straps, as the LEF
abstract shows them.

Partitions
----------

The top places the partition four times, the north row as drawn (R0) and the
south row mirrored (MX), so that every partition faces the spine with its
pin edge. The top's own SRAMs stand in a row at the north edge of the spine.

.. generated by scripts/doc/pin_table.py: mltc_top macros

Generated by ``scripts/doc/pin_table.py`` from ``build/top/final.odb`` of run
020.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - orientation
     - lower left (um)
     - size (um)
   * - ``u_beam0``
     - ``mltc_beam``
     - R0
     - 11.52, 1383.48
     - 1474.56 x 979.02
   * - ``u_beam1``
     - ``mltc_beam``
     - R0
     - 1506.08, 1383.48
     - 1474.56 x 979.02
   * - ``u_beam2``
     - ``mltc_beam``
     - MX
     - 11.52, 11.34
     - 1474.56 x 979.02
   * - ``u_beam3``
     - ``mltc_beam``
     - MX
     - 1506.08, 11.34
     - 1474.56 x 979.02
   * - ``u_merger.u_buffer_high.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - R0
     - 1370.94, 1182.14
     - 784.48 x 191.34
   * - ``u_merger.u_buffer_low.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - R0
     - 2396.16, 1182.14
     - 784.48 x 191.34
   * - ``u_weight_table.u_table.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - R0
     - 934.30, 1254.70
     - 416.64 x 118.78

.. end of generated text

You need the partition's views only to time or check the block with the
partitions as netlists. All partition pins lie on its south edge, in the gap
between its two south SRAMs.

.. generated by scripts/doc/pin_table.py: mltc_beam pins

Generated by ``scripts/doc/pin_table.py`` from ``build/beam/final.odb`` of run
020. Each of the 115 signal pins is 0.20 um wide and 0.80 um deep.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - port
     - dir
     - pins
     - layer
     - x first (um)
     - x last (um)
     - pitch (um)
   * - ``in_valid``
     - input
     - 1
     - Metal2
     - 709.44
     - 709.44
     -
   * - ``in_ready``
     - output
     - 1
     - Metal4
     - 709.92
     - 709.92
     -
   * - ``in_tag[0:5]``
     - input
     - 6
     - Metal2, Metal4 in turn
     - 710.40
     - 712.80
     - 0.48
   * - ``in_data[0:31]``
     - input
     - 32
     - Metal2, Metal4 in turn
     - 713.28
     - 728.16
     - 0.48
   * - ``wt_valid``
     - input
     - 1
     - Metal2
     - 728.64
     - 728.64
     -
   * - ``wt_data[0:23]``
     - input
     - 24
     - Metal4, Metal2 in turn
     - 729.12
     - 740.16
     - 0.48
   * - ``clk``
     - input
     - 1
     - Metal4
     - 740.64
     - 740.64
     -
   * - ``rst_n``
     - input
     - 1
     - Metal2
     - 741.12
     - 741.12
     -
   * - ``scan_en``
     - input
     - 1
     - Metal4
     - 741.60
     - 741.60
     -
   * - ``scan_in[0:3]``
     - input
     - 4
     - Metal2, Metal4 in turn
     - 742.08
     - 743.52
     - 0.48
   * - ``scan_out[0:3]``
     - output
     - 4
     - Metal2, Metal4 in turn
     - 744.00
     - 745.44
     - 0.48
   * - ``out_valid``
     - output
     - 1
     - Metal2
     - 745.92
     - 745.92
     -
   * - ``out_tag[0:5]``
     - output
     - 6
     - Metal4, Metal2 in turn
     - 746.40
     - 748.80
     - 0.48
   * - ``out_data[0:31]``
     - output
     - 32
     - Metal4, Metal2 in turn
     - 749.28
     - 764.16
     - 0.48

.. end of generated text

.. generated by scripts/doc/pin_table.py: mltc_beam supply

Generated by ``scripts/doc/pin_table.py`` from ``build/beam/final.odb`` of run
020.

.. list-table::
   :header-rows: 1

   * - net
     - kind
     - layer
     - shapes
     - direction
     - width (um)
     - pitch (um)
     - centres (um)
     - extent (um)
   * - ``VDD``
     - power
     - TopMetal1
     - 19
     - vertical
     - 2.20
     - 75.60
     - x 60.54 to 1421.34
     - 3.56 to 975.46 (18 of 19)
   * - ``VSS``
     - ground
     - TopMetal1
     - 22
     - vertical
     - 2.20
     - 75.60 mostly
     - x 22.74 to 1459.14
     - 3.56 to 975.46 (20 of 22)

.. end of generated text

The partition's timing model gives its clock pin this insertion delay. The
top's tree reaches each partition's ``clk`` pin ahead of the top's registers
by the mean of the two paths, 1.525 ns at the slow corner.

.. list-table:: From ``build/beam/views/mltc_beam_CORNER.lib`` of run 014
   :header-rows: 1

   * - corner
     - min clock-tree path (ns)
     - max clock-tree path (ns)
   * - slow
     - 1.294
     - 1.756
   * - typ
     - 0.824
     - 1.116
   * - fast
     - 0.559
     - 0.769

SRAM macros
-----------

The block holds 19 macros of the kit, each behind a wrapper in
``rtl/common/`` that ties off its test and BIST inputs.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - where
     - wrapper
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 16
     - line memory, four in each partition
     - ``sram_2p_512x32``
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - merger buffer
     - ``sram_1p_512x64``
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - weight table
     - ``sram_1p_256x32``

.. list-table:: Macro pins tied in every wrapper (``A_`` and, on the two-port macro, ``B_``)
   :header-rows: 1

   * - pins
     - tied to
     - effect
   * - ``BIST_EN``
     - 0
     - the BIST inputs are never selected
   * - ``BIST_CLK``, ``BIST_MEN``, ``BIST_WEN``, ``BIST_REN``,
       ``BIST_ADDR``, ``BIST_DIN``, ``BIST_BM``
     - 0
     - unused
   * - ``BM``
     - all ones
     - every bit is written
   * - ``DLY``
     - 1
     - as the kit's datasheet requires

No port of the block reaches the BIST inputs, so the memories cannot be
tested through BIST from the chip. The capture flops behind each macro's
read data are on the scan chains, but no memory test through them has been
written or run.

Scan and test
-------------

In function, hold ``test_mode`` and ``scan_en`` low. ``scan_out`` is then not
specified, and ``scan_in`` can be held at any level. Both pins are static in
every mode the block is signed off in.

For scan shift, set ``test_mode`` and ``scan_en`` high and hold ``rst_n`` and
``presetn`` high. ``test_mode`` bypasses the reset synchronizers and hands
both resets straight to every flop, so a low reset would clear the chains,
and ``scan_en`` also opens the clock gates. Both clocks shift at 20 MHz
(50 ns), and the scan ports then have half the period each way, while the
functional port budgets stand as in function.

.. list-table:: Chains, from the stitch lines of ``build/beam/place.log`` and ``build/top/place.log``
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
     - runs through
   * - 0 to 3
     - ``clk``
     - 822, 822, 822, 819
     - ``u_beam0``, its chains 0 to 3
   * - 4 to 7
     - ``clk``
     - 822, 822, 822, 819
     - ``u_beam1``
   * - 8 to 11
     - ``clk``
     - 822, 822, 822, 819
     - ``u_beam2``
   * - 12 to 15
     - ``clk``
     - 822, 822, 822, 819
     - ``u_beam3``
   * - 16, 17, 18
     - ``clk``
     - 897 each
     - the top's ``clk`` domain
   * - 19
     - ``pclk``
     - 85
     - the top's ``pclk`` domain

Chain ``n`` enters at ``scan_in[n]`` and leaves at ``scan_out[n]``. A
partition's chains hold all of its 3,285 flops, and the top's four chains
all 2,776 of its own. The longest chain takes 897 shift cycles, or 44.85 us
at 20 MHz. In release 1.1 chain 17 holds 912 flops and chain 18 holds 914
(the 32 registers of ``OUTPUT_STATUS``), so the longest chain takes 914
shift cycles, or 45.70 us.

What was run and what was not:

* ``make check-scan-beam check-scan-top`` shifted a pattern through all 4
  chains of the partition and all 20 of the top in run 014, on the placed
  databases.
* The same simulation was run on the final databases of run 014 with
  ``python3 scripts/sim/scan_shift.py build/top/final.odb --block
  build/beam/final.odb --work DIR``, and on the partition's alone. Every
  chain shifted with the lengths above (20 chains of the top in 180 s, 4 of
  the partition in 32 s).
* The sign-off command's equivalence and RTL checks compare the netlists
  with ``scan_en`` and ``test_mode`` low only, and leave ``scan_out`` out.
* The SDC has a function mode and a shift mode. Capture with ``test_mode``
  high is timed in neither, and neither times a change of ``scan_en``.
* No test patterns or fault coverage have been produced.

Approved cells
--------------

Manufacturing ships the block on the foundry's approved subset of the cell
library. ``make cells`` derives the list from the installed Liberty and
writes it to ``build/tech/approved_cells.txt``, with the removed cells and
their reasons in ``build/tech/removed_cells.txt``. Run 014's list has 60
cells, named here without their ``sg13g2_`` prefix.

.. list-table:: Approved, from ``build/tech/approved_cells.txt`` of run 014
   :header-rows: 1

   * - kind
     - cells
   * - buffers and inverters
     - ``buf_1``, ``buf_2``, ``buf_4``, ``buf_8``, ``buf_16``, ``inv_1``,
       ``inv_2``, ``inv_4``, ``inv_8``, ``inv_16``
   * - two- and three-input gates
     - ``and2_1``, ``and2_2``, ``and3_1``, ``and3_2``, ``nand2_1``,
       ``nand2_2``, ``nand2b_1``, ``nand2b_2``, ``nand3_1``, ``nand3b_1``,
       ``nor2_1``, ``nor2_2``, ``nor2b_1``, ``nor2b_2``, ``nor3_1``,
       ``nor3_2``, ``or2_1``, ``or2_2``, ``or3_1``, ``or3_2``, ``xor2_1``,
       ``xnor2_1``
   * - complex gates
     - ``a21o_1``, ``a21o_2``, ``a21oi_1``, ``a21oi_2``, ``a221oi_1``,
       ``o21ai_1``
   * - multiplexers
     - ``mux2_1``, ``mux2_2``
   * - flip-flops
     - ``dfrbp_1``, ``dfrbp_2``, ``dfrbpq_1``, ``dfrbpq_2``, ``sdfbbp_1``,
       ``sdfrbp_1``, ``sdfrbp_2``, ``sdfrbpq_1``, ``sdfrbpq_2``
   * - clock gates, kept although the kit marks them dont_use
     - ``lgcp_1``, ``slgcp_1``
   * - ties, fill, decoupling and antenna
     - ``tiehi``, ``tielo``, ``fill_1``, ``fill_2``, ``fill_4``, ``fill_8``,
       ``decap_4``, ``decap_8``, ``antennanp``

.. list-table:: Removed, from ``build/tech/removed_cells.txt`` of run 014
   :header-rows: 1

   * - reason
     - cells
   * - four-input combinational
     - ``a22oi_1``, ``and4_1``, ``and4_2``, ``nand4_1``, ``nor4_1``,
       ``nor4_2``, ``or4_1``, ``or4_2``
   * - 4:1 multiplexer
     - ``mux4_1``
   * - tri-state driver
     - ``ebufn_2``, ``ebufn_4``, ``ebufn_8``, ``einvn_2``, ``einvn_4``,
       ``einvn_8``
   * - plain latch
     - ``dlhq_1``, ``dlhr_1``, ``dlhrq_1``, ``dllr_1``, ``dllrq_1``
   * - bus keeper
     - ``sighold``
   * - delay cell, found by its footprint
     - ``dlygate4sd1_1``, ``dlygate4sd2_1``, ``dlygate4sd3_1``

``make check-cells check-gds-cells`` checks the block's own netlists,
databases and GDS. To check an integrated chip, run the same script on the
chip's netlist or layout from the repository root:

.. code-block:: sh

   make cells
   python3 scripts/tech/check_cells.py chip.v --approved build/tech/approved_cells.txt \
     --macro 'RM_IHPSG13_*' mltc_top mltc_beam
   PYTHON_EXE=$PYTHON_EXE python3 scripts/tech/check_cells.py chip.gds \
     --approved build/tech/approved_cells.txt --macro 'RM_IHPSG13_*' mltc_top mltc_beam

A netlist is judged module by module, so append the hand-off netlists of
``mltc_top`` and ``mltc_beam`` to the chip's to have their cells judged too.
A module that is only instantiated passes when ``--macro`` names it, and is
then not looked into. A layout is walked down from its top cell into every
cell that ``--macro`` names and that holds approved cells, and never into
the SRAMs. Name every other macro of the chip, pads included, with
``--macro``. A database (``.odb``) is read the same way inside OpenROAD. The
script prints ``check_cells: PASS`` or one ``FAIL`` line for each cell off
the list, and exits with 1 on a failure.

The netlist command was tried on the final netlists of run 014 under a
wrapper that adds one ``sg13g2_buf_4``, and the layout command on the top's
final GDS placed in an empty chip cell. Both passed, and the netlist check
failed once the buffer was swapped for a delay cell.

Figures that are estimates
--------------------------

These figures of run 020 rest on an abstract model, on the typical corner
alone, or on a simplified supply, and should be read as estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - rests on
   * - top setup +0.193 ns and hold +0.037 ns (run 020), +0.342 ns and
       +0.063 ns (run 022), +0.195 ns and +0.051 ns (run 026)
     - The partitions as their Liberty timing models. Those of run 020 are
       up to 0.374 ns optimistic against flat timing, those of run 025 within
       0.020 ns (see Timing models against flat timing). Flat timing with
       the partitions as netlists passes with +0.036 ns and +0.024 ns on the
       top's own paths in run 020, and +0.195 ns and +0.051 ns in run 022.
       Runs 020 and 022 signed off with the older standard-cell Liberty that
       the sign-off command reads by default, run 026 with the kit's own.
   * - top power 167.3 mW
     - Each partition counted at the 34.5 mW of its own bench's workload,
       the typical corner alone, and the SRAMs' typical Liberty. Glitch
       power is left out.
   * - partition power 34.5 mW
     - The typical corner alone and the SRAMs' typical Liberty, without
       glitch power.
   * - top IR drop 0.40%
     - Each partition as a single 34.5 mW load, and an ideal supply along
       the whole length of every TopMetal2 strap. A chip that feeds the
       straps only at their ends adds the drop along them, which has not
       been analysed.
   * - partition IR drop 0.20%
     - An ideal supply on each of its TopMetal1 pin shapes, computed apart
       from the top's drop.
   * - hold at the fast corner
     - SRAM models at -55 C against standard cells at -40 C.
   * - all timing
     - Capacitance scaled by 1.12 and 0.88 from a nominal extraction, with
       nominal resistance.
   * - DRC and LVS
     - The kit's SRAMs as black boxes, with density not checked.
   * - antennas
     - The router's check counts an SRAM pin's gate as if the macro's own
       driver or diode joined every layer of the net, and the partition's
       abstract carries no antenna data, so at both levels a diode stands
       beside every input of an SRAM or partition and beside every gate
       that one of their outputs drives. ``make check-antenna-strict`` reads
       each level's GDS with the gates and metal inside the macros and
       counts a driver or diode only from the metal that joins it; the
       partition of run 039 has no marker.
