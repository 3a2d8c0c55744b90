Run 032: flat power of release 1.1's top over the firing interval
=================================================================

Release 1.1's layouts are run 031's, rebuilt from commit ``47fe0a3``. Every
stage of ``make eco-output-status`` was up to date with the sources of
commit ``a79d3bb``, whose top bench has the ``interval`` run. No RTL,
constraint or layout changes.

Sign-off counts each partition copy at a fixed figure and simulates the
partitions as RTL. This run reads the same windows flat, with the four copies
as final netlists and every pin's activity from one gate-level run of the top
bench.

Commands (sign-off runs first, the flat reading last):

::

  make signoff-power-workload-top signoff-interval-top
  make power-flat-workload
  make power-flat-top POWER_FLAT_JOBS=3
  make test-power-flat-negative

The power check took 77 to 82 s in each sign-off run. A second clone with
the same layouts ran ``make power-flat-top`` with status 0 in 1,704 s, of
which the gate-level bench build took about 11 min, and gave the same
figures. In the same clone ``make power-flat-workload`` took 580 s and
``make test-power-flat-negative`` 76 s, both with status 0.

At commit ``c9e240d``, with the reading compared against run 031's window
runs, ``make power-flat-top POWER_FLAT_JOBS=4`` in run 031's build folder
gave the same figures again, every pin annotated, in 1,048 s:

::

  window interval: flat 65.174 mW, sign-off 65.324 mW (build/signoff/interval/mltc_top_output_status_interval), -0.23%
  window busy: flat 175.522 mW, sign-off 176.009 mW (build/signoff/interval/mltc_top_output_status_busy), -0.28%
  window idle: flat 38.232 mW, sign-off 38.291 mW (build/signoff/interval/mltc_top_output_status_idle), -0.15%
  annotated pins: 359034 of 359034 (100.00%), saif 359034, unannotated 0
  flat power against sign-off: PASS

Gate-level simulation
---------------------

Verilator accepted the kit's UDP-based cell models, but the bench failed at
once on the synthesized netlists:

::

  ERROR workload at 421.8 ns: bf_ready low during the resynchronization, lane samples 0 0 0 0 of 24
  BENCH FAIL workload: APB write at 400 still waiting after 1000 cycles

Verilator wires the delayed nets of ``$setuphold`` to their pins but leaves
those of ``$recrem`` undriven, so every flop with a reset stayed in reset. A
small test then showed a second fault. A flop behind three clock buffers took
the new value of a flop on the root clock in the same edge. The model
generator now drops the specify blocks, wires every delayed net to its pin
and delays each flop and SRAM output by 10 ps. With it the workload run
passes on the synthesized netlists and on the final ones.

Building the bench with SAIF tracing takes 10 min on three threads. Verilator
writes SAIF from time 0 only, so each window is the difference of two dumps of
the same run: one to the window's start and one to its end. The run to the
end gives the figures and must pass. The three shorter runs stop 1 ps ahead of
``interval_start_ns``, ``interval_idle_start_ns`` and ``interval_end_ns``.

::

  flat_power: gate-level run passed in 543 s, ends at 490 us; figures: interval_busy_end_ns 269293, interval_end_ns 446109, interval_idle_start_ns 286694, interval_input_end_ns 286694, interval_start_ns 251084
  flat_power: dump 446109p148 done in 476 s, ends at 446109.147 ns
  flat_power: timer on window busy done in 53 s, status 0
  flat power interval: PASS in 1081 s

Every one of the 359,034 pins of the flat netlist was annotated in each
window, and ``scan_en``, ``test_mode`` and the 20 ``scan_in`` bits stayed low
for the whole run.

Figures
-------

.. list-table:: Top power at the typical corner (mW)
   :header-rows: 1

   * - window
     - sign-off
     - flat
     - difference
     - top's own cells, flat
     - each copy, flat
     - each copy, sign-off
   * - workload run
     - 169.313
     - 147.593
     - -12.83%
     - 29.882
     - 29.415 to 29.433
     - 34.863
   * - interval
     - 65.324
     - 65.174
     - -0.23%
     - 24.119
     - 10.237 to 10.287
     - 10.292
   * - busy
     - 176.009
     - 175.522
     - -0.28%
     - 32.110
     - 35.724 to 35.952
     - 35.980
   * - idle
     - 38.291
     - 38.232
     - -0.15%
     - 22.705
     - 3.882
     - 3.882

The sign-off figures are run 031's, in which each window counts every copy at
the partition's own run over the same window under the top's bench. The
comparison passes (``flat power against sign-off: PASS``), and its lines for
each class and unit are in ``compare.txt`` of the work folder. The classes and
units of each window are in the power analysis. The top's own
cells agree with sign-off within 0.5% in every class of more than 0.01 mW,
and every top unit but the weight table within 0.2%. These differences
remain.

- The copies in the workload run are 15.6% below the partition's own run,
  whose eight firings take 285.6 us against the top's 349.0 us.
- ``u_weight_table`` is 0.06 mW below in the idle window (11.2%, and 8.6%
  over the interval). Its 32
  ``read_data`` registers give 2.50 uW each against sign-off's 5.02 uW with
  the same pin activity. OpenSTA gave 2.50 uW with either activity on the
  top's own netlist, so the cause lies in the sign-off check and was not
  traced further.
- OpenSTA gives the SRAMs' read data outputs no switching power, which
  sign-off counts (1.1 uW at the weight table, about 4 uW for each of a
  partition's SRAMs when busy). The flat busy figure is about 0.07 mW low.
- The top's combinational class in the idle window is 3.0% (0.09 uW) above
  sign-off.

Negative test
-------------

``make test-power-flat-negative`` took 73 s:

::

  test-power-flat-negative: interval run whose log lacks FIGURE interval_idle_start_ns
  test-power-flat-negative: busy window read under a scope that the dump does not hold
  test-power-flat-negative: run whose dump shows test_mode high for 1 ns
  test-power-flat-negative: bench run without case files
  test-power-flat-negative: 4 passed, 0 failed

Its first run stopped on an unread report instead of the coverage rule,
because ``report_activity_annotation`` prints no ``saif`` line when no pin is
annotated. The check now counts that as none.

Not checked
-----------

- Glitch power, in both readings, since neither simulation has cell delays.
- Corners other than typical.
- Unknown values. The simulation has two states, so flops and SRAM contents
  start at zero.
- The cause of the ``read_data`` registers' difference inside the sign-off
  check.
- The partition's own sign-off runs in the comparison come from the
  rebuild's build folder, with the figures of runs 026 and 029, and were not
  rerun here.
