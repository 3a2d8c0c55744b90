Run 039: diodes at every hardened block, the model check on worst paths, and a reset test of the firing counts
===============================================================================================================

Both levels were laid out again from an empty build folder on a new
machine, with diodes beside every input of an SRAM or partition and beside
every gate that one of their outputs drives. The model check now reads
each input's slack from its worst path. The RTL is unchanged.

Antennas on the GDS
-------------------

The router's check (``check_antennas``) counts an SRAM pin's gate area as
if the macro's own driver or diode joined every layer of the net, and the
partition's abstract has no antenna values. Read on the GDS with the gates
and metal inside the macros, and with a driver or diode counted only from
the metal that joins it, nets into the SRAMs' inputs break the rule (limit
200) while ``check_antennas`` and the sign-off's antenna check pass. The
kit's own deck passes most such nets, since it counts a diode that only a
higher metal joins.

``make check-antenna-strict`` (``scripts/gds/antenna_strict.py``) now runs
a stricter copy of the kit's deck, written at run time, on each level's
GDS, and ``make test-antenna-strict`` shows it failing on an inverter with
120 um2 of Metal2 on its input and passing with a diode joined on Metal1.
The partition routed from this run's global route without any diode beside
the SRAMs (a scratch build outside the flow, same stages otherwise, no ECO):

::

  antenna_strict: FAIL 4 markers above 220, worst 266.3, Ant.b_Metal3 in mltc_beam at polygon: (344.99,809.02;...)
  antenna_strict: 46 markers in 459 s: 22 fail, 24 stand

The guard (``flow/common/antenna_guard.tcl``), which had covered only the
partitions' pins at the top, now runs at both levels on every block master:
before global routing, again after global routing's repair, and in each ECO
round, and it adds a diode only where a block input has none on its net
within 150 um, or where a block output's net has fewer diodes than gates.
The partition took 675 diodes before global routing and 172 more in the
ECO, for the nets that its hold buffers cut off at the SRAM pins; the top
took 896. The partitions' clock pins are left out at the top, since each
feed stands beside its pin.

With the guard, at the end of this run:

::

  mltc_beam: antenna_strict: 0 markers in 427 s: 0 fail, 0 stand
  mltc_top:  antenna_strict: 23 markers in 983 s: 0 fail, 23 stand (worst 200.5 at Metal3 and above)

The top's check reads the four partition copies and the three SRAMs flat.

The model check on worst paths
------------------------------

``make handoff-model-check`` had read the partition model's hold of
``in_valid`` 0.28 ns more pessimistic than flat timing at slow since run
036, beyond its 0.150 ns bound. Reproduced on this run's first layouts
(0.312 ns at ``u_beam2``), then traced with path reports on both sides:

::

  model side: g_beam[2].u_to_beam.out_valid_reg -> u_beam2/in_valid (hold check of the model), slack 1.400 ns
  flat side:  the same register -> u_beam2/input39/A -> u_beam2/u_sequencer.partner_reg/D, slack 1.415 ns
  flat side's reading: slack_min property of u_beam2/input39/A, 1.712 ns

The flat side took the slack of each copy's first input cells from the
pin's slack property, which the timing graph gives from required times that
do not follow each path's capture clock. Both sides now take every input's
setup and hold slack from the worst path (from the top's port, through the
copy's first cells, or to the model's pin). On the first layouts the
partition's model then lay within -0.029 ns of flat timing at slow and
passed at fast. The model itself was not changed.

A reset test of the firing counts
---------------------------------

A framer without the reset value of its ``firing_done`` pulse passed every
CI test: the gated and the ungated copies of ``make test-gating`` share the
fault, and no bench reset the top while a pulse was up. The directed case
``rst_n_at_firing_done`` drops ``rst_n`` 1 ns after the edge at which the
framers close firing 0 and reads every ``FIRINGS_b`` after the release, and
again after two more firings:

::

  cycle 7144: rst_n falls 1.0 ns after the edge, firing_done 1111
  cycle 7353: every FIRINGS_b reads 0 after rst_n
  cycle 15834: every FIRINGS_b reads 2 after two firings

The negative case ``firing_done_kept_in_reset`` applies the fault to both
copies and is caught by the case's own check:

::

  gating: PASS negative firing_done_kept_in_reset (0.2 s): fails as expected: DIRECTED FAIL FIRINGS_0 reads 00000001 after rst_n, expected 00000000

``make test-gating``: 50 passed, 0 failed.

Layouts
-------

The machine's build folder was empty, so both levels were built from
synthesis. The synthesized netlists equal run 038's in size (18,558 and
8,215 cells). Stage figures (slow setup, fast hold, ns):

::

  mltc_beam  route          -0.049 / -0.070
             ECO, round 2   +0.027 / +0.111   1,840 hold buffers, 3.02%
  mltc_top   global route   -0.040 / +0.049 (slow hold)
             route          +0.078 / -0.004
             ECO, round 2   +0.141 / +0.013   3,049 hold buffers, 5.96%

A partition rebuilt from the flow's later commits gave the same netlist and
the same ECO database, so its finish and views stages stayed up to date.

The top needed three builds of its back end:

- First build: the ECO left ``u_beam3``'s registers 0.085 ns after the
  top's on the routed wires (target 0.05 ns). Round 1's four balance
  buffers ahead of its feed were legalized 50 to 70 um away in rows full of
  the lane logic and the diodes of the partition's inputs, so their wires
  made the copy 0.137 ns late where the estimate gave 0.002 ns, and round
  2 could only resize them. Leaving the diode off the partitions' clock
  pins (second build) still left 0.077 ns. Round 2 now takes out the
  balance buffer whose input-to-load delay brings a late copy nearest its
  target: ``u_beam3 took out eco_clock_balance7200``, and the offsets on
  the routed wires are +0.005, +0.005, +0.008 and +0.010 ns.
- Second build, sign-off: ``FAIL clocks: slew/func/typ_1p20V_25C: 154.12 ps
  (at most 150), g_lane[0].u_framer.queue[74]_reg/CLK; 1 of 2891 pins
  over``; every other check passed. Placement had put that register 600 um
  from the rest of its tree leaf (0.219 ns at slow). The ECO now sizes up
  the leaf buffer of a register whose clock pin sees more than 0.19 ns at
  slow, or gives the register a buffer of its own: the leaf went to
  ``sg13g2_buf_16`` (0.162 ns at slow), and five ``u_join`` admit registers
  between 0.190 and 0.200 ns got buffers of their own.

Sign-off and own checks
-----------------------

::

  SIGNOFF PASS mltc_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS mltc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``mltc_beam``
     - ``mltc_top``
   * - setup, hold (ns)
     - +0.027, +0.101
     - +0.135, +0.013
   * - workload power (mW)
     - 34.92
     - 168.37
   * - IR drop
     - 0.20%
     - 0.41%
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 17 of 20
   * - coverage, lines and branches
     - 261 of 261, 71 of 71
     - 756 of 760, 273 of 275

Own checks on the final layouts, all passing: flat timing func setup
+0.027 ns and hold +0.013 ns, shift +7.344 ns and +0.013 ns; clock offset
between the levels +0.005, +0.004, +0.007 and +0.009 ns (``u_beam0`` to
``u_beam3``); port skew 0.257 ns (partition), 0.425 ns (top), 0.430 ns
(flat); hold buffers 3.02% and 5.96%; approved cells on every netlist,
database and GDS; scan shift through 4 and 20 chains of the final
netlists; the reset check; the floorplan checks; the strict antenna check
of both GDS files; ``make test-negative`` (10), ``make
test-negative-checks`` (16), ``make test-antenna-strict`` (2), ``make
test-gating`` (50) and ``make test-slips`` (62 cases, the known miss
``align_slip``, 8 of 8 negative cases).

Not run on these layouts: ``--release``, the kit's six extra DRC decks,
the power over the interval, the flat power reading and the strap-end IR
drop.

Hand-off
--------

``make handoff`` wrote and read back every view of both levels and checked
each GDS against the one signed off; ``make test-handoff-negative``: 15
passed. ``make handoff-model-check``:

::

  partition model check slow: PASS, 854 comparisons within the bounds (largest -0.029 ns, out_data[15])
  partition model check fast: PASS, 854 comparisons within the bounds (largest -0.015 ns, out_data[15])
  top model check slow: PASS, 832 comparisons within the bounds (largest -0.080 ns, scan_out[14])
  top model check fast: PASS, 832 comparisons within the bounds (largest -0.044 ns, scan_out[14])

One command
-----------

With every layout stage up to date on this build folder, ``make -j3 signoff
SIGNOFF_ARGS=--record`` ran as one command from 15:30 to 16:41 and ended:

::

  SIGNOFF PASS mltc_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS mltc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  test-handoff-negative: 15 passed, 0 failed
  partition model check slow: PASS, 854 comparisons within the bounds
  partition model check fast: PASS, 854 comparisons within the bounds
  top model check slow: PASS, 832 comparisons within the bounds
  top model check fast: PASS, 832 comparisons within the bounds
  signoff: own checks and sign-off runs finished, status 0

Its recorded figures equal those above, and ``runs/signoff.csv`` did not
change. It did not rebuild the layouts, so it is not a run from a clean
checkout.
