Power over the firing interval
==============================

The block is busy for about 36 us of each 195 us firing interval. The
sign-off power figure comes from the workload run, which fires back to back,
so it gives the busy power only. This page gives the power of the partition
and of the top over a whole interval and what each spends while it waits.
The figures are at the typical corner, from run 029 for the partition and
run 030 for the top.

Partition
---------

.. list-table::
   :header-rows: 1

   * - window
     - power (mW)
     - energy (nJ)
   * - workload run
     - 34.86
     - 
   * - interval, 195.025 us
     - 10.29
     - 2,007.2
   * - busy, 35.610 us
     - 35.99
     - 1,281.7
   * - idle, 159.415 us
     - 3.88
     - 618.2

You can repeat them with ``make power-breakdown-beam``. The busy part runs
from the first to the last accepted sample of a firing. Note that the
interval figure is 5.3% above the sum of its parts, because the timer
evaluates the state-dependent power of the scan flip-flops and SRAMs with
window-average pin duties (run 029).

What the partition spends while it waits
----------------------------------------

While the lanes are idle, the clock still reaches the four SRAMs, whose
``A_CLK`` pins toggle at the full rate, and the clock tree above the 71 clock
gates. 53 of the gates stay closed, and 18 in ``u_front`` open briefly.

.. list-table:: Idle power by class (mW)
   :header-rows: 1

   * - class
     - power
   * - clock network
     - 1.682
   * - combinational
     - 1.310
   * - registers
     - 0.626
   * - macros
     - 0.253
   * - leakage
     - 0.007

The clock network and the logic that the flow inserted carry most of the
idle power. If you stop ``clk`` at the partition's root between firings,
only leakage remains (0.007 mW), so a root gate would save about 3.87 mW per
partition, 15.5 mW for four. The partition's first stage must be awake when
the next firing's first sample arrives, so the gate must open at least one
cycle ahead of it. The SRAMs' clock pins should be gated with the lanes'
valid, because they toggle on every idle cycle.

Top
---

The top's power over the interval is read flat. The top and its four
partition copies are linked as final netlists with their typical parasitics,
as the flat timing check links them, and every pin takes its activity from one
gate-level run of the top bench's ``interval`` run on those netlists. The
windows are the bench's figures: the busy part runs from
``interval_start_ns`` to ``interval_idle_start_ns`` and the idle part from
there to ``interval_end_ns``.

You can repeat the reading with ``make power-flat-top``. It compares each
window with the sign-off power check, so ``make signoff-interval-top
signoff-interval-top-parts`` and the partition's runs of ``make
power-breakdown-beam`` must have run first. ``make power-flat-workload`` does
the same for the workload run, against ``make signoff-power-workload-top``.

.. list-table:: Top power at the typical corner
   :header-rows: 1

   * - window
     - length (us)
     - flat (mW)
     - energy (nJ)
     - sign-off (mW)
     - difference
   * - interval
     - 195.025
     - 65.174
     - 12,710.6
     - 65.324
     - -0.23%
   * - busy
     - 35.610
     - 175.522
     - 6,250.4
     - 176.065
     - -0.31%
   * - idle
     - 159.415
     - 38.232
     - 6,094.8
     - 38.275
     - -0.11%
   * - workload run
     - 348.966
     - 147.593
     - 51,504.9
     - 169.313
     - -12.83%

.. list-table:: Flat power by class (mW, dynamic, with all leakage in its own row)
   :header-rows: 1

   * - class
     - interval
     - busy
     - idle
   * - clock network
     - 29.718
     - 65.660
     - 21.689
   * - registers
     - 26.446
     - 71.184
     - 15.486
   * - combinational
     - 4.287
     - 23.440
     - 0.005
   * - macros and SRAMs
     - 4.689
     - 15.203
     - 1.017
   * - leakage
     - 0.035
     - 0.035
     - 0.035

.. list-table:: Flat power by unit (mW, with leakage)
   :header-rows: 1

   * - unit
     - interval
     - busy
     - idle
   * - ``u_beam0`` with its four SRAMs
     - 10.237
     - 35.724
     - 3.882
   * - ``u_beam1`` with its four SRAMs
     - 10.266
     - 35.873
     - 3.882
   * - ``u_beam2`` with its four SRAMs
     - 10.287
     - 35.952
     - 3.882
   * - ``u_beam3`` with its four SRAMs
     - 10.265
     - 35.862
     - 3.882
   * - top cells inserted by the flow (clock tree, hold, repair, ties)
     - 10.582
     - 14.440
     - 9.721
   * - ``g_lane[*].u_fifo``, four lanes
     - 3.214
     - 4.296
     - 3.107
   * - ``g_lane[*].u_framer``, four lanes
     - 3.010
     - 4.001
     - 2.879
   * - ``u_output_stage``
     - 1.427
     - 1.876
     - 1.342
   * - ``u_merger``
     - 1.130
     - 1.453
     - 1.066
   * - ``u_join``
     - 0.835
     - 1.133
     - 0.803
   * - ``g_beam[*].u_to_beam``, four copies
     - 0.821
     - 1.195
     - 0.773
   * - ``u_status``
     - 0.808
     - 0.823
     - 0.812
   * - ``g_beam[*].u_from_beam``, four copies
     - 0.700
     - 0.858
     - 0.672
   * - ``u_weight_table``
     - 0.469
     - 0.482
     - 0.478
   * - ``g_beam[*].u_weight_to_beam``, four copies
     - 0.468
     - 0.433
     - 0.498
   * - ``u_register_port``
     - 0.396
     - 0.397
     - 0.396
   * - ``u_apb_slave``
     - 0.140
     - 0.140
     - 0.140
   * - ``u_merger.u_buffer_high.u_macro`` (512x64 SRAM)
     - 0.051
     - 0.277
     - 0.000
   * - ``u_merger.u_buffer_low.u_macro`` (512x64 SRAM)
     - 0.050
     - 0.274
     - 0.000
   * - ``u_weight_table.u_table.u_macro`` (256x32 SRAM)
     - 0.001
     - 0.015
     - 0.000
   * - ``u_clk_reset``, ``u_clk_alive``, ``u_pclk_reset``
     - 0.018
     - 0.018
     - 0.018

Every one of the 359,034 pins has its activity from the simulation in each
window. Note that the busy and idle energies add up to 12,345.2 nJ, 2.9%
below the interval's 12,710.6 nJ, for the reason given for the partition
above. The sign-off runs show the same gap (12,371.3 nJ against 12,739.9 nJ).

While the block waits, the top's own cells take 22.71 mW of the 38.23 mW,
against 3.88 mW for each partition copy. The top's clock network takes
9.72 mW in every window, since only two clock gates sit in the top, and its
registers take 12.98 mW, all of it internal power of their clock pins. The
lane FIFOs and framers take 5.99 mW of the idle power.

How the reading differs from sign-off
-------------------------------------

The sign-off check simulates the partitions as RTL and counts each copy at the
fixed figure of the partition's own run. The top's own cells agree with it
within 0.5% in every class of more than 0.01 mW and in every window. These
differences of more than 2% remain.

.. list-table::
   :header-rows: 1

   * - difference
     - cause
   * - Each copy in the workload run is 15.6% below the 34.86 mW that
       sign-off counts, so the top is 12.83% below.
     - The partition's workload run fires its eight firings in 285.6 us,
       the top's in 349.0 us. Spread over the top's run with the
       partition's idle power for the rest, the partition's own energy gives
       29.24 mW per copy, 0.6% from the flat 29.43 mW. In the interval
       windows the copies are within 0.75% of the partition's own figures.
   * - ``u_weight_table`` is 8.6% (interval) and 11.2% (idle) below sign-off.
     - The 32 ``read_data`` registers give 2.50 uW each in the flat reading
       and 5.02 uW in sign-off's idle table, with the same activity on every
       pin (clock at 230 million transitions per second, data held high).
       OpenSTA gives 2.50 uW with either activity on the top's own netlist,
       so the difference lies inside the sign-off check's evaluation. The
       total is 0.06 mW.
   * - The weight table's SRAM is 6.6% (busy) and 14.8% (interval) below.
     - OpenSTA gives no switching power to the SRAMs' read data outputs,
       while sign-off counts 1.1 uW there, and about 4 uW for each of a
       partition's SRAMs in its busy run. The weight table SRAM's 186 pins
       have the same activity in both readings of the busy window. The
       flat busy figure is about 0.07 mW low for this reason.

Neither reading counts glitches, since both simulations have no cell delays.
In the interval windows the clock network of each copy matches the
partition's own runs within 0.1%, so the partition's clock gates open in the
top as in its own bench.

The simulation runs the bench under Verilator on the kit's cell and SRAM
models, which ``scripts/sim/gate_models.py`` rewrites into the build folder at
build time. It wires the delayed nets of the timing checks to their pins,
because Verilator leaves those of ``$recrem`` unconnected, and it delays every
flop and SRAM output by 10 ps, so that a flop behind a deeper clock buffer
does not take the data of the same edge. The simulation has two states, so the
SRAM contents and every flop start at zero. The windows come from dumps of the
same run from time 0 to each boundary, subtracted from each other. The
reading fails when the bench fails, when a window's figure is missing, when
``scan_en``, ``test_mode`` or a ``scan_in`` bit rises, or when fewer than 95%
of the pins have activity from the simulation. ``make
test-power-flat-negative`` shows each of these failures on a bad input.
