Run 029: power over the firing interval, and IR drop fed at the strap ends
==========================================================================

Release 1.1's layouts were rebuilt from a fresh clone of commit ``8ef0003``
with ``make -j3 eco-output-status``. No RTL, constraint or layout of release
1.1 changes, and its sign-off configurations record the same figures.

Partition over the interval
---------------------------

The partition's bench has the run ``+test=interval``. Three firings start
22,427 cycles apart, and firing 2 is measured. The bench prints these
figures (bench clock 8.696 ns, so the interval is 195.025 us):

.. list-table::
   :header-rows: 1

   * - figure
     - ns
     - cycle
   * - ``interval_start_ns``
     - 195,081.716
     - 22,433
   * - ``interval_busy_end_ns`` (last output beat)
     - 213,230.268
     - 24,520
   * - ``interval_input_end_ns`` (last accepted sample)
     - 230,691.836
     - about 26,528
   * - ``interval_end_ns``
     - 390,106.908
     - 44,860

The store half of a firing gives no output, so its last sample comes about
2,000 cycles after the last output beat. The busy part is therefore taken
from the first to the last accepted sample, and the idle part from there to
the end of the interval.

Commands (the last three in ``make power-breakdown-beam``):

::

  signoff run signoff/mltc_beam.toml --only power --out build/signoff/workload/mltc_beam
  signoff run signoff/mltc_beam_interval.toml --only power --out build/signoff/interval/mltc_beam
  signoff run signoff/mltc_beam_interval_busy.toml --only power --out build/signoff/interval/mltc_beam_busy
  signoff run signoff/mltc_beam_interval_idle.toml --only power --out build/signoff/interval/mltc_beam_idle
  python3 scripts/power/breakdown.py --interval ... --busy ... --idle ...

Each run gave PASS on the power check, with every pin's activity from the
gate-level run. Glitch power is left out.

.. list-table:: Partition power at the typical corner (mW)
   :header-rows: 1

   * - window
     - length (us)
     - sign-off
     - clock network
     - registers
     - combinational
     - macros
     - leakage
     - energy (nJ)
   * - workload run
     - 
     - 34.863
     - 
     - 
     - 
     - 
     - 
     - 
   * - interval
     - 195.025
     - 10.292
     - 3.691
     - 3.359
     - 2.086
     - 1.150
     - 0.007
     - 2,007.2
   * - busy
     - 35.610
     - 35.994
     - 12.681
     - 14.065
     - 5.563
     - 3.678
     - 0.007
     - 1,281.7
   * - idle
     - 159.415
     - 3.878
     - 1.682
     - 0.626
     - 1.310
     - 0.253
     - 0.007
     - 618.2

The breakdown script sums the power check's instance table. Its total
equals the sign-off figure in each window. The busy and idle energies add up
to 1,900.0 nJ, 5.3% below the interval's 2,007.2 nJ. The whole difference
lies in the internal power of the scan flip-flops (54.4 nJ) and of the
SRAMs (52.9 nJ). Their Liberty power depends on pin states, which the timer
combines from each pin's average duty over the window. Over the whole
interval the duties mix busy and idle states, so the interval figure counts
states that never occur together. The split windows are the better reading.
This is a limit of the method and was not corrected.

What switches while the partition waits (idle window):

- The four SRAMs' ``A_CLK`` pins toggle at the full clock rate, so their
  clock is never gated.
- 18 of the 71 clock gates pass the clock at some time (all in
  ``u_front``, 0.01 to 0.22 MHz), the other 53 stay closed.
- 570 of the 3,285 registers change state at least once.
- The clock tree above the clock gates, with its 1.56 mW, is the largest
  idle contributor.

Largest idle contributors (unit, class, mW): cells inserted by the flow in
the clock network 1.558, cells inserted by the flow in combinational logic
1.312, ``u_line_memory`` SRAMs 0.254, registers inserted by the flow 0.210
and ``u_front`` registers 0.093. Stopping ``clk`` at the partition's root
between firings would leave its leakage, 0.007 mW, against 3.878 mW.

Top over the interval
---------------------

Not measured in this run. The top's bench has no interval run yet, so
``make signoff-interval-top`` cannot run. This stays open, with the top's
busy power of 169.31 mW (run 026) as the only figure.

IR drop fed at the strap ends
-----------------------------

``make signoff-strap-ends`` feeds ``VDD`` and ``VSS`` only at both ends of
each TopMetal2 strap (58 and 60 points, 2 um inside the outline at
x = 13.52 um and x = 3,547.60 um). On a layout identical to this run's, with
the partition's recorded run in the build folder, the power check gave
169.31 mW and the IR check gave:

.. list-table::
   :header-rows: 1

   * - feed
     - ``VDD``
     - ``VSS``
   * - along every strap (sign-off)
     - 0.40%
     - 0.15%
   * - every strap, both ends
     - 0.77% (9.20 mV)
     - 0.71% (8.47 mV)
   * - every second strap, both ends
     - 0.87%
     - 0.82%
   * - every third strap, both ends
     - 0.98%
     - 0.99%
   * - every fourth strap, both ends
     - 1.07%
     - 1.09%
   * - every strap, west end only
     - 1.70%
     - 1.47%

The rerun of ``make signoff-strap-ends`` in this run's rebuild had no
recorded partition run in its build folder, so the power check counted the
top's own cells alone (29.86 mW). Its IR figures are not used. The
configurations for every second, third and fourth strap and for one end come
from ``scripts/ir/strap_ends.py --every N`` and ``--side``, and were not
committed.

Not checked
-----------

- The top's interval run and its power, busy and idle parts, and the clock
  stop of each top unit.
- A negative test of the breakdown script.
- The split of the registers' own power from their clock pins' power. The
  registers' class holds both.
- About 40% of the partition's idle power sits in cells that the flow
  inserted (clock tree buffers above the gates, hold and repair buffers),
  which the script does not assign to a unit.
