Run 034: release 2.0 layouts with the clock gates
=================================================

Both levels were built from the gated RTL of run 033 in the working build
folder, stage by stage, with the changes below made between the stages
they affect. Every stage is keyed on the content of its inputs, so the
final databases are those that the committed flow gives from the same
sources, but the build was not one clean ``make signoff``.

Partition
---------

The partition kept release 1.1's outline (1,474.56 x 979.02 um, the
core now fixed at 257 rows), macro places, pins and grid. ``u_gate_core``
is fixed in the first row above the ``clk`` pin before placement.

.. list-table::
   :header-rows: 1

   * - step
     - worst setup (ns)
     - worst hold (ns)
     - cause and change
   * - global route, first build
     - -1.377
     - 0.000
     - ``wt_valid`` to ``u_gate_core/GATE``. The gate sees the clock 2.7 ns
       before the registers, and the port budget gave the outside 60% of
       the period. ``in_valid`` and ``wt_valid`` now get 25%, since the top
       drives both from a register beside the pin, 0.42 ns after its clock
       in release 1.1.
   * - global route, second build
     - -0.664
     - +0.057
     - ``u_weight_capture.weight_new`` to ``u_weighting`` stage 1, 0.5 ns of
       clock skew behind the deeper tree. The stage-1 gate is clocked three
       buffers later (-0.35 ns after).
   * - routed, third build
     - -0.044
     - -0.086
     - ``in_tag[4]`` to ``A_MEN`` of macro 3 missed setup and hold at once.
       The stream inputs now get 40% outside, so hold buffers fit, and
       repair aims 0.12 ns past setup.
   * - routed ECO, fourth build
     - -0.048
     - -0.027
     - the CORDIC's ``angle`` to ``x[23]`` (its gate 0.28 ns ahead) and
       hold at ``B_ADDR[4]`` of macro 3 after the ECO's reroute. The CORDIC
       gate is clocked one buffer later, the ECO takes hold to 0.12 ns and
       runs a second round.
   * - final
     - +0.060
     - +0.098
     - 

The sign-off command on the final partition (all checks, without
``--record``, before its configuration had the new port budgets):

::

  PASS  slack        42 of 42 items passed
  PASS  electrical   19 of 19 items passed
  PASS  goals        5 of 5 items passed
  FAIL  sdc          18 of 20 items passed
  FAIL  record       20 of 22 items passed
  SIGNOFF FAIL mltc_beam (not signed off): 28 passed; failed: sdc, record

The ``sdc`` items failed because ``signoff/mltc_beam.toml`` still asked 60%
of the period for every input; it now names the budgets of the
constraints. ``record`` compares with release 1.1's figures in
``runs/signoff.csv``. Setup +0.060 ns and hold +0.098 ns, workload power
34.93 mW (goal at most 35.56 mW), IR drop 0.206%, cell area 437,766 um2
against 427,928 um2, of which 1,867 hold buffers take 13,550 um2 (3.1%).

Top
---

The first plan fixed the datapath, status and register-port gates in six
rows beside the clock root and the framer gates beside their ``bf_valid``
pins. Each gated branch then ran a trunk of its own across the spine:

.. list-table::
   :header-rows: 1

   * - tree
     - top registers (ns)
     - always-on registers (ns)
     - setup after the tree (ns)
     - hold after the tree (ns)
   * - gates beside the root and the pins
     - 5.2
     - 1.3
     - -3.0
     - -1.8
   * - the tree builder's own balancing across the gates
     - 6.3
     -
     - -2.8 (framer gates' enables)
     - -1.4
   * - gates by the placer, per-net trees, branches balanced ahead of
       each gate through its nested gates, always-on tree delayed
     - 4.1 (before the always-on tree was delayed)
     -
     - +0.201
     - +0.081

The tree builder's balancing put 319 delay buffers below the gates, so the
gates' own registers, which feed their enables, came late against the gates'
early clocks. The last row is the flow of this release: every gate stands
where the placer puts it, and ``flow/top/clock_gates.tcl`` balances each
branch, counted through the gates nested under it, and then the always-on
registers' tree, by buffers ahead of it.

After routing, the top's ECO met setup and hold but for one path, and the
sign-off command's clock check found the output stage's ``sc_valid`` and
``skid_valid`` registers 0.756 ns ahead of the mean clock arrival (port
skew limit 0.5 ns). They are clocked straight by the output stage's gate,
whose branch was balanced as a whole. The ECO now runs twice, and clocks
port registers more than 0.3 ns ahead of the mean later by buffers ahead
of their clock pins (``flow/top/eco_settings.tcl``). Six buffers on
``skid_valid`` cost its path to the skid gate's enable 0.061 ns of setup,
so each register now gets only as many as bring it within the limit.

The sign-off command on the final top, with ``--record``:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  goals        3 of 3 items passed
  OPEN  mutants      1 of 2 items passed
  SIGNOFF OPEN mltc_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Setup +0.051 ns, hold +0.050 ns, IR drop 0.416%, workload power 167.43 mW
(goal at most 172.70 mW, release 1.1 169.31 mW), cell area 347,305 um2
against release 1.1's 330,186 um2. The mutants row is the ``tool:`` row of
run 033.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.1 setup / hold (ns)
     - release 2.0 setup / hold (ns)
     - verdict
   * - ``mltc_beam``
     - +0.068 / +0.028
     - +0.060 / +0.098
     - SIGNOFF PASS with ``--record``
   * - ``mltc_top``
     - +0.096 / +0.049
     - +0.051 / +0.050
     - SIGNOFF OPEN with ``--record`` (mutants, ``tool:`` row)

Not run on these layouts: ``--release``, the own checks (flat timing, port
skew and clock offset, hold buffers, approved cells on the GDS, scan shift
on the final netlists, floorplan check), the hand-off views and ``make
handoff-model-check``, and one clean ``make signoff``.
