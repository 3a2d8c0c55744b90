Power over the firing interval
==============================

The block is busy for about 36 us of each 195 us firing interval. The
sign-off power figure comes from the workload run, which fires back to back,
so it gives the busy power only. This page gives the partition's power over
a whole interval and what it spends while it waits. The figures come from
run 029 at the typical corner.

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

The top's interval power has not been measured. The APB slave, the framers
that wait for the next firing and the status counters must stay clocked
between firings.
