Run 035: power over the firing interval with the clock gates
============================================================

The power runs of runs 030 to 032 were repeated on run 034's layouts with
the same scripts and windows: ``make signoff-interval-beam
signoff-interval-beam-parts power-breakdown-beam-windows`` for the
partition, ``make signoff-interval-top-beam`` for the partition over the
top's windows, and ``make gate-duty`` for the gates' open shares. Typical
corner, activity from the benches' interval runs without cell delays, so
no glitch power.

Partition
---------

.. list-table::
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
     - 10.292
     - 6.539
     - 2,007.2
     - 1,275.2
   * - busy
     - 35.994
     - 36.068
     - 1,281.8
     - 1,284.4
   * - compounding half
     - 51.459
     - 51.515
     - 933.9
     - 934.9
   * - store half
     - 19.966
     - 20.064
     - 348.6
     - 350.3
   * - idle
     - 3.878
     - 0.0199
     - 618.2
     - 3.2

::

  window_goals: mltc_beam power_mw pass: 6.5386 (at most 7.5)
  window_goals: mltc_beam_idle power_mw pass: 0.019861 (at most 0.3)
  breakdown: idle: 0.020 mW over 159.415 us, sign-off 0.020 mW (+0.00%)
    class clock network             0.007 mW
    class leakage                   0.007 mW
    unit  clock root                0.002 mW
    unit  u_gate_core               0.002 mW

The idle window falls from 3.878 to 0.020 mW, and the interval from 10.29 to
6.54 mW, 36.5% less energy per interval. The busy and idle energies now add
up to 1,287.6 nJ, 1.0% above the interval's 1,275.2 nJ, where release 1.1
read 5.3% below. The window-average duties that caused that gap now average
over a window in which almost nothing toggles. Over the top's windows,
shifted by the measured 4-cycle lag, a partition takes 6.539 mW in the
interval, 36.048 mW busy and 0.023 mW idle.

Top
---

``make signoff-interval-top`` counts each partition copy at its run over
the same window, and ``make power-breakdown-top-windows`` splits the top's
own cells:

.. list-table::
   :header-rows: 1

   * - window
     - release 1.1 (mW)
     - release 2.0 (mW)
     - release 1.1 (nJ)
     - release 2.0 (nJ)
   * - workload run
     - 169.31
     - 167.43
     -
     -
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

::

  window_goals: mltc_top_interval power_mw pass: 34.166 (at most 40)
  window_goals: mltc_top_interval workload_energy_nj pass: 6663.3 (at most 7800)
  window_goals: mltc_top_idle power_mw pass: 2.1721 (at most 6)
  breakdown: window idle: every class agrees with the sign-off's group within 0.1%
    class clock network             1.929 mW
    unit  clock root                0.923 mW
    unit  u_status                  0.484 mW

The idle clock network falls from 9.72 to 1.93 mW. Most of what is left is
the clock root and the chains of delay buffers that balance the gated
branches ahead of each gate, 0.48 mW of it ahead of ``u_status``'s nine
gates. The busy clock network rose from 9.72 to 14.69 mW with those buffers
and the gates, while the register clock pins fell from 10.79 to 6.56 mW, so
the busy window reads 0.9% above release 1.1's. The flat reading of run 032
was not repeated, so the top's figures have no cross-check on these
layouts, and the strap-end IR drop was not rerun with the new power.

Gates
-----

``make gate-duty`` bound a probe to every ``clock_gate`` of the top's
interval run (334 gates, four partitions included). Every gate is closed in
at least 99.9% of the idle cycles. In the busy window ``u_gate_core`` is
open in 99.9% of the cycles, the partition's front stages in 99.5 to
99.9%, its back line, rotator, weighting and correlator in 50%, its line
memories' ports in 12.5% and its weight gates in 3.1%. At the top the
framer and datapath gates are open in every busy cycle, and the APB
slave's in none, since the interval run makes no access in the window.
