Run 026: the sign-off command's standard-cell Liberty
=====================================================

Runs 024 and 025 left one difference untraced: on the output-stage path
into ``u_output_stage.sc_data[83]_reg`` the ECO's STA and the flat timing
check read release 1.0.1's top 0.147 ns more pessimistic than the sign-off
command did. This run traced it on the layouts of runs 024 and 025 (the
scratch checkout of those runs, commit ``78b93df``), and then timed all
three configurations with the kit's own Liberty.

Cause
-----

The two reports of the path were read side by side: sign-off's
``setup.rpt`` (function mode, slow corner) and the flat check's
``flat_timing_slow_paths.rpt``.

- The SPEF is the same. Sign-off extracts its own parasitics from the final
  database with the same rules and the same per-corner scale (``*C_UNIT``
  1.12 at slow), and every one of the top's 14,694 nets has the same total
  capacitance in both files.
- The standard-cell Liberty is not. Sign-off reads
  ``sg13g2_stdcell_slow_1p08V_125C.lib`` from the flow scripts' platform
  folder, revision 0.1.3 (June 2025); the flow, the flat check, the ECO's
  STA and the hand-off timing models read the kit's own file under
  ``$PDK_ROOT``, revision 0.1.4 (November 2025). At the slow corner the two
  files differ in about 1,800 lines of tables and in 24 pin capacitances;
  the typical and fast files differ too. Of the memories, only the
  512x64 single-port one is read from the platform folder, and its files
  differ from the kit's only in the unit of one capacitance limit, which
  the sign-off command corrects in its run-time copy.

Stage by stage, the path's buffers are slower with the newer revision, for
example (ns):

::

  stage                              0.1.3    0.1.4
  fanout1011/X (sg13g2_buf_1)        0.381    0.403
  fanout523/X (sg13g2_buf_1)         0.393    0.423
  u_merger._140_/X (sg13g2_mux2_1)   0.771    0.780
  data arrival                      10.799   10.961
  data required                     11.140   11.157
  slack                             +0.342   +0.195

Two runs confirm it from both sides:

- the flat check with the older file in place of the kit's read the top's
  own paths at +0.342 ns, as sign-off does (``top_only``; inside the
  partitions +0.342, top to partition +0.922, partition to top +0.548);
- sign-off with the kit's file, given for each corner under ``[[corner]]
  lib``, read the top at +0.195 ns, and the ECO's top at +0.096 ns, which
  are the flat check's figures for the same layouts.

Sign-off with the kit's Liberty
-------------------------------

Since the flow, the own checks and the hand-off views all time with the
kit's file, and chip integration will too, the three sign-off configurations
now name it for each corner (commit ``21c92cb``). Each was first run on
the layouts of runs 024 and 025 with ``--only function,logic,timing,layout,project``
(the decks read no Liberty and were left out):

.. list-table::
   :header-rows: 1

   * - configuration
     - checks
     - setup (ns)
     - hold (ns)
     - power (mW)
     - with revision 0.1.3 (runs 024, 025)
   * - ``mltc_beam``
     - 28 passed, none failed
     - +0.068
     - +0.028
     - 34.86
     - +0.136, +0.056, 34.50
   * - ``mltc_top``
     - 29 passed, none failed
     - +0.195
     - +0.051
     - 167.42
     - +0.342, +0.063, 167.18
   * - ``mltc_top_output_status``
     - 30 passed, none failed
     - +0.096
     - +0.049
     - 167.86
     - +0.243, +0.065, 167.62

Every configuration still meets setup and hold with the newer revision, with
less margin: the partition loses 0.068 ns of setup and 0.028 ns of hold, the
tops 0.147 ns of setup.

Full sign-off of release 1.1's layouts
--------------------------------------

The same layouts were then signed off in full with these configurations,
every check included: the partition with ``--record``, then both tops with
``--record`` side by side, then all three with ``--release`` (``signoff run
... -j 3`` for each, in the scratch checkout). ``runs/signoff.csv`` holds the
figures of these recorded runs.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--record``
     - ``--release``
     - setup, hold (ns)
     - power (mW)
     - static IR drop
   * - ``mltc_beam``
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (30)
     - +0.068, +0.028
     - 34.86
     - 0.20%
   * - ``mltc_top`` (release 1.0.1)
     - SIGNOFF PASS (30)
     - SIGNOFF PASS (31)
     - +0.195, +0.051
     - 168.87
     - 0.39%
   * - ``mltc_top_output_status`` (release 1.1)
     - SIGNOFF PASS (31)
     - SIGNOFF PASS (32)
     - +0.096, +0.049
     - 169.31
     - 0.40%

The tops' power counts each partition at its own sign-off figure, which the
newer library raised from 34.50 to 34.86 mW. The ECO's figures on the size
of the change are those of run 025 (770 cells added, 296 removed, none
resized or moved, 1,931 nets rerouted).

What this leaves
----------------

- Sign-off results before run 027 (runs 012 to 025) were timed with
  revision 0.1.3. The flat check, which covers every path of both levels,
  used revision 0.1.4 throughout and passed in each release run.
- The margins that the flow aims at (repair margins, the ECO's setup goal)
  were set against the flow's own timing, which already used the kit's file;
  none was changed here.
