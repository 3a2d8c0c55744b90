Run 027: release 1.1 by one make signoff from a clean checkout
==============================================================

Runs 024 and 025 built release 1.1 by running the targets of ``make
signoff`` and ``make release`` one at a time, in one checkout that was
brought forward while the ECO stages were being written. This run builds it
with the documented procedure as a single command, from a fresh clone with
an empty ``build/``:

::

  make -j3 signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1 SIGNOFF_JOBS=5

Changes for it
--------------

- ``make signoff`` starts each sign-off run as soon as its layout is built.
  The partition's run goes beside the top's layout. The top's run, the
  release checks of both levels and the own checks of release 1.0.1 run
  beside the ECO's layout. Then come the ECO's run, its own checks and the
  hand-off. The top's run waits for the partition's, because the top's LVS
  reads the partition's report. Each release check waits for the top's
  recorded run, so that no run reads the record while another writes it.
  With ``SIGNOFF_RELEASE=1`` the release check of each configuration follows
  its recorded run, and the three release verdicts are printed at the end
  (commit ``ae6e3f5``).
- The three sign-off configurations time standard cells with the kit's own
  Liberty (commit ``21c92cb``, run 026).
- A first clean attempt at commit ``21c92cb`` stopped the ECO at its first
  stage: ``eco-synth`` reads the approved-cell list, and it ran before
  ``make cells`` had written it. The ECO stages had depended only on each
  other, so in a clean parallel build the later ones would also have run
  ahead of the base top's netlist, the partition's abstract, and the base
  top's layout and views. Runs 024 and 025 had built all of those first.
  The ECO stages now depend on each (commit ``6026036``). The first attempt
  was stopped after the partition's recorded sign-off, which gave SIGNOFF
  PASS (29 checks) with the figures below.

How it ran
----------

A fresh clone of commit ``6026036`` ran on the machine of 15 cores, with
the sign-off command's lock file beside the checkout. It started at
02:23 and ended at 06:36 with status 0, 4 h 13 min in all.

Stage times of the layouts (seconds):

::

  partition: synthesis 27, floorplan 8, placement 173, clock tree 133,
             global route 193, detailed route 1,468, ECO 730, finish 21, views 260
  top:       synthesis 14, floorplan 5, placement 143, clock tree 341,
             global route 87, detailed route 1,450, ECO 322, finish 40, views 36
  ECO:       synthesis 14, change set 20, placement and repair 95,
             routing 3,503, two repair rounds 2,015, skew 455, finish 55,
             views 37, change report 7

The critical path ran through the partition's layout (51 min), the top's
clock tree to its views (38 min), the ECO (1 h 43 min), and then the ECO's
recorded and release runs. The top's and the partition's sign-off and
release runs and the own checks of release 1.0.1 all ran beside it.

Every layout equals those of runs 024 and 025 line for line: the final
netlists and DEF files of the partition, the release 1.0.1 top and the ECO's
top, their SPEF at slow and fast (but for the date in each header), and the
partition's Liberty views. The flat timing reports of both tops read the
same as in runs 024 and 025. ``runs/signoff.csv``, as this run's recorded runs
wrote it, equals run 026's, figure for figure.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--record``
     - ``--release``
     - setup, hold (ns)
   * - ``mltc_beam``
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (30)
     - +0.068, +0.028
   * - ``mltc_top`` (release 1.0.1)
     - SIGNOFF PASS (30)
     - SIGNOFF PASS (31)
     - +0.195, +0.051
   * - ``mltc_top_output_status`` (release 1.1)
     - SIGNOFF PASS (31)
     - SIGNOFF PASS (32)
     - +0.096, +0.049

The command printed ``release: mltc_beam mltc_top mltc_top_output_status
checked, status 0`` and ``signoff: own checks and sign-off runs finished,
status 0``. The ECO's figures are those of run 025: 770 cells added, 296
removed, none resized or moved, 1,931 nets rerouted.

Own checks, all passing:

- on both levels of release 1.0.1: approved cells on every netlist,
  database and GDS, the floorplan checks, the four-state reset check, scan
  shift through all 24 chains of the final netlists, flat timing in both
  modes at both corners, skew at the port registers and the offset between
  the levels, and the hold-buffer share;
- on the ECO's top: the same but for the four-state reset check, which
  runs on the frozen RTL and not on the patched one;
- the negative cases of the own checks (``make test-negative
  test-negative-checks``) and of the hand-off (15 of 15);
- the hand-off views, written from the ECO's database and read back, and
  the model check: the partition's model within +0.019 to -0.088 ns at slow
  and +0.008 to -0.043 ns at fast, the top's within +0.019 to -0.092 ns and
  +0.014 to -0.054 ns, the same reports as run 025.

Flat timing on the ECO's top, worst slack by group (ns), as in run 025:

.. list-table::
   :header-rows: 1

   * - group
     - func, slow, setup
     - func, fast, hold
     - shift, slow, setup
     - shift, fast, hold
   * - inside
     - +0.145
     - +0.031
     - +41.449
     - +0.031
   * - top_to_partition
     - +0.734
     - +0.192
     - +21.386
     - +0.192
   * - partition_to_top
     - +0.523
     - +0.329
     - +21.175
     - +0.329
   * - top_only
     - +0.096
     - +0.049
     - +6.687
     - +0.049

What stays open
---------------

- The items listed in the README's status, none of them a sign-off item.
