Run 020: make signoff from a clean checkout, release 1.0
========================================================

A fresh clone of commit ``6a12bb5`` with an empty ``build/`` ran
``make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS="--record --release"``. It
built both levels from synthesis to GDS, reusing no stage, in 88 minutes,
then ran every own check and wrote and read back the hand-off views.

The two sign-off steps stopped at once:

::

  signoff run signoff/mltc_beam.toml -j 6 --record --release --out build/signoff/mltc_beam
  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command refuses ``--record`` and ``--release`` in one run, so
``make signoff`` ended with status 1 on these two steps alone. They were run
again in the same checkout on the same build, with no stage rebuilt:
``make signoff-beam`` and ``make signoff-top`` with ``SIGNOFF_ARGS=--record``,
then ``signoff run signoff/NAME.toml --release`` on both levels.

Sign-off
--------

::

  SIGNOFF PASS mltc_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS mltc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS mltc_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS mltc_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's goals were judged on measured figures: ``bench_latency_cycles``
40 (at most 42), ``latency_spread_cycles`` 0 from a smallest latency of 40,
and ``die_area_um2`` 1,443,623.7 (at most 1,443,624). The top's die came to
8,453,529.1 um2, at most 8,453,530.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``mltc_beam``
     - ``mltc_top``
   * - setup slack, slow corner (ns)
     - +0.136
     - +0.193
   * - hold slack, fast corner (ns)
     - +0.056
     - +0.037
   * - static IR drop on ``VDD``
     - 0.20%
     - 0.40%
   * - workload power (mW)
     - 34.5
     - 167.3
   * - placed cells
     - 22,159
     - 14,743
   * - mutants caught, overall and control
     - 93%, 100%
     - 87%, 90%

The partition came out identical to run 014's, stage for stage (227 hold
buffers at the clock tree stage, +0.047 ns after routing, 352 hold buffers
in all), since its flow did not change. The top reproduced run 019 exactly:

::

  route_global_repaired: slow setup WNS 0.082 ns TNS 0.000 ns, hold WNS 0.170 ns TNS 0.000 ns
  route: slow setup WNS -0.052 ns TNS -0.156 ns, hold WNS 0.003 ns TNS 0.000 ns
  eco: u_beam0 clock offset -0.036 ns, 0.012 ns after 1 buffers, feed sg13g2_buf_16
  eco: u_beam1 clock offset -0.049 ns, 0.004 ns after 1 buffers, feed sg13g2_buf_16
  eco: u_beam2 clock offset -0.097 ns, -0.000 ns after 1 buffers, feed sg13g2_buf_16
  eco: u_beam3 clock offset -0.088 ns, -0.004 ns after 1 buffers, feed sg13g2_buf_8
  eco: 6 registers clocked later by sg13g2_buf_4
  eco: slow setup WNS 0.036 ns TNS 0.000 ns, hold WNS 0.173 ns TNS 0.000 ns
  eco: fast setup WNS 2.687 ns TNS 0.000 ns, hold WNS 0.024 ns TNS 0.000 ns

Own checks
----------

.. list-table:: Flat timing, worst slack by group (ns)
   :header-rows: 1

   * - group
     - func, slow setup
     - func, fast hold
     - shift, slow setup
     - shift, fast hold
   * - inside
     - +0.145
     - +0.031
     - +41.449
     - +0.031
   * - top to partition
     - +0.754
     - +0.182
     - +21.406
     - +0.182
   * - partition to top
     - +0.453
     - +0.307
     - +21.106
     - +0.307
   * - top alone
     - +0.036
     - +0.024
     - +7.451
     - +0.024

All 32 scan crossings between the partitions and the top are timed in
shift mode, the worst hold into a partition at +0.204 ns.

::

  inter-level clock offset slow: -0.006 ns (clk), u_beam0 -0.002 ns, u_beam1 -0.014 ns, u_beam2 -0.020 ns, u_beam3 0.014 ns
  inter-level clock offset typ: -0.013 ns (clk), u_beam0 -0.009 ns, u_beam1 -0.017 ns, u_beam2 -0.019 ns, u_beam3 -0.005 ns
  inter-level clock offset fast: -0.025 ns (clk), u_beam0 -0.022 ns, u_beam1 -0.027 ns, u_beam2 -0.027 ns, u_beam3 -0.026 ns
  port skew beam slow: 0.181 ns      port skew top slow: 0.340 ns      port skew flat slow: 0.212 ns
  352 hold buffers of 22159 cells, 2591.0 um2 of 427928.1 um2 standard-cell area, 0.61% (limit 10.0%)
  965 hold buffers of 14743 cells, 7003.6 um2 of 322253.8 um2 standard-cell area, 2.17% (limit 10.0%)
  scan_shift: PASS mltc_beam: 4 chains, 0 failed, in 27 s
  scan_shift: PASS mltc_top: 20 chains, 0 failed, in 136 s
  reset_xcheck: 2 passed, 0 failed
  test-negative: 8 passed, 0 failed
  test-negative-checks: 14 passed, 0 failed
  test-handoff-negative: 12 passed, 0 failed

The approved-list checks passed on every netlist, database and GDS, and the
floorplan check on both levels. ``make handoff`` wrote and read back the
views of both levels, and ``make handoff-model-check`` found the
partition's model at most 0.374 ns optimistic against flat timing (the
setup of ``rst_n`` at ``u_beam3``, slow corner).

Not run here: the scan shift simulation reads the placed databases, not the
final ones, and the hand-off GDS, a copy of the signed-off layout, was not
put through DRC or LVS again.
