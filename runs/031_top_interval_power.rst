Run 031: the top's power over the firing interval, and IR drop fed at the strap ends
====================================================================================

Release 1.1's layouts were rebuilt from a clean clone of commit ``47fe0a3``
with ``make -j3 eco-output-status signoff-beam``. The power and IR runs below
used the sources of commit ``a79d3bb``, whose only changes against the
rebuild that touch a stage are the benches' interval runs. Every layout
stage stayed up to date after them, so the layouts are release 1.1's. No
RTL, constraint or layout changes.

The partition's sign-off run failed its ``record`` check at first, because
the bench's interval run prints four figures that ``runs/signoff.csv`` did
not hold. With ``--record`` all three configurations give SIGNOFF PASS, and
every figure recorded before is unchanged. The tops add the five interval
figures of their own bench.

::

  SIGNOFF PASS mltc_beam: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS mltc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  SIGNOFF PASS mltc_top_output_status: 30 passed; not applicable: lock, rebuilt, faults, record

Windows
-------

The top's interval run (both tops, RTL and final netlists) prints these
figures, and the lag probe gives a lag of 4 cycles from the lanes to
``u_beam0`` for each of the three firings:

::

  FIGURE interval_start_ns 251083.956
  FIGURE interval_input_end_ns 286694.076
  FIGURE interval_busy_end_ns 269293.380
  FIGURE interval_idle_start_ns 286694.076
  FIGURE interval_end_ns 446109.148
  top_windows: the partition sees each sample 4 cycles after the top's lanes
  interval: top 251083.956 to 446109.148 ns, partition 195046.932 to 390072.124 ns
  busy: top 251083.956 to 286694.076 ns, partition 195046.932 to 230657.052 ns
  idle: top 286694.076 to 446109.148 ns, partition 230657.052 to 390072.124 ns

The top's last output beat comes before its last accepted sample, so its
idle window starts at the last sample, as the partition's does, and both
busy windows are 35.610 us long.

Commands:

::

  make signoff-interval-beam signoff-interval-beam-parts
  make signoff-interval-top
  make power-breakdown-beam-windows power-breakdown-top-windows
  make signoff-strap-ends signoff-strap-ends-variants

Every power check gave PASS with all pins annotated.

Partition
---------

.. list-table:: Partition power at the typical corner
   :header-rows: 1

   * - window
     - length (us)
     - power (mW)
     - energy (nJ)
   * - interval
     - 195.025
     - 10.292
     - 2,007.2
   * - busy
     - 35.610
     - 35.994
     - 1,281.8
   * - compounding half (to the last output beat)
     - 18.149
     - 51.459
     - 933.9
   * - store half (to the last accepted sample)
     - 17.462
     - 19.966
     - 348.6
   * - idle
     - 159.415
     - 3.878
     - 618.2
   * - interval, top's window
     - 195.025
     - 10.292
     - 2,007.2
   * - busy, top's window
     - 35.610
     - 35.980
     - 1,281.2
   * - idle, top's window
     - 159.415
     - 3.882
     - 618.8

The two halves add up to the busy energy within 0.06%. The breakdown of
each window by class and unit is in run 030. During the store half the
clock gates of ``u_back``, ``u_correlator``, ``u_rotator``,
``u_weighting``, ``u_vectoring``, ``u_phase_select``, ``u_weight_capture``,
the output gate and the line memory's eight read-capture gates stay closed
for the whole half. Only the 18 gates of ``u_front`` stay open, since the
front delay line carries every sample of both halves. The SRAMs take more
in the store half (5.61 mW) than in the compounding half (2.72 mW) because
the store half writes the lines that the next firing reads.

Top
---

.. list-table:: Release 1.1's top at the typical corner, four partitions included
   :header-rows: 1

   * - window
     - power (mW)
     - energy (nJ)
     - clock network
     - register clock pins
     - registers, rest
     - combinational
     - macros
   * - interval
     - 65.324
     - 12,739.9
     - 9.721
     - 12.273
     - 0.836
     - 1.219
     - 41.241
   * - busy
     - 176.009
     - 6,267.7
     - 9.721
     - 10.790
     - 4.346
     - 6.661
     - 144.456
   * - idle
     - 38.291
     - 6,104.2
     - 9.721
     - 12.977
     - 0.060
     - 0.001
     - 15.498

Without the partitions the top takes 24.156 mW over the interval, 32.089 mW
busy and 22.763 mW idle. Its clock tree is never gated, and the merger's two
SRAM capture gates are its only clock gates, so 99.7% of its idle power is
the clock network and the registers' clock pins. Largest idle contributors
at the top:

::

  clock root             clock network       6.248 mW
  u_beam0                macros              3.882 mW
  u_beam1                macros              3.882 mW
  u_beam2                macros              3.882 mW
  u_beam3                macros              3.882 mW
  u_output_stage         registers           1.342 mW
  u_merger               registers           1.062 mW
  u_status               registers           0.812 mW

The breakdown checks each class against the sign-off command's own group
figure (within 0.1%) and each window's total against its figure:

::

  breakdown: interval: 65.325 mW over 195.025 us, sign-off 65.324 mW (+0.00%)
  breakdown: busy: 176.008 mW over 35.610 us, sign-off 176.009 mW (-0.00%)
  breakdown: idle: 38.290 mW over 159.415 us, sign-off 38.291 mW (-0.00%)
  breakdown: energy of interval 12740.0 nJ, busy 6267.6 nJ + idle 6104.0 nJ = 12371.6 nJ (-2.89%)
  breakdown: idle: 0 of 2 clock gates pass the clock, 744 of 2808 registers change state, 196 macro pins toggle

The power guide gives the top's units while idle, with the power left if
``clk`` were stopped at each and the notice each gets before the next
firing reaches it.

IR drop fed at the strap ends
-----------------------------

``make signoff-strap-ends`` now first checks that the partition's recorded
run says PASS, and afterwards that the top counted each copy at that run's
power, from the macro figure less the top's own SRAMs
(``scripts/ir/check_macro_power.py``). The first attempt in this run read
the copies from the top's instance table, which lists them at zero, and
failed. The variants are generated by make from the layout
(``make signoff-strap-ends-variants``), and a variant that fails the IR
limit no longer stops the others.

::

  check_macro_power: mltc_beam run at build/signoff/mltc_beam says PASS with 34.863 mW
  check_macro_power: macro power 139.908 mW, 0.455 mW of it in the other macros
  check_macro_power: PASS 4 copies at 34.863 mW, the partition's own power
  feed        power mW  drop %  drop mV
  all           169.31   0.767     9.20
  every2        169.31   0.866    10.39
  every3        169.31   0.994    11.93
  every4        169.31   1.090    13.08
  west          169.31   1.703    20.43

.. list-table:: IR drop of release 1.1's top at 169.31 mW (limit 1%)
   :header-rows: 1

   * - feed
     - ``VDD``
     - ``VSS``
   * - every strap, both ends
     - 0.767% (9.20 mV)
     - 0.706% (8.47 mV)
   * - every second strap, both ends
     - 0.866%
     - 0.824%
   * - every third strap, both ends
     - 0.979%
     - 0.994%
   * - every fourth strap, both ends
     - 1.072% (fails)
     - 1.090% (fails)
   * - every strap, west end only
     - 1.703% (fails)
     - 1.470% (fails)

These equal the figures that run 029 took from an earlier build, so the
integration guide stands. With the partition's 0.20% the drop stays within
the 3% budget in every case that meets the top's 1%.

Not checked
-----------

- Glitch power, since the activity comes from runs without cell delays.
- Corners other than typical. The SRAM power comes from the kit's SRAM
  Liberty at the typical corner, so the macro figures are estimates.
- The busy and idle energies of each level add up to less than the
  interval's (2.9% at the top, 5.3% in the partition), for the pin-duty
  reason given in run 029. Not corrected.
- The lag probe was run on the release 1.1 top only; release 1.0.1's
  datapath to the partitions is the same RTL.
