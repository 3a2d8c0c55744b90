Runs
====

Each row is a run that decided something. Timing is at the slow corner
(setup) and the fast corner (hold), with ideal clocks before the clock tree.
Overflow and DRC counts come from global and detailed routing, where a run
reached them.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - 001
     - both
     - bd71f26
     - synthesis, R from 12 to 16
     -
     -
     -
     -
     -
     - 308,506 (R = 14)
   * - 002
     - ``mltc_beam``
     - 94fa613
     - global placement
     - -0.255
     - -0.335
     - -0.190
     - not routed
     - not routed
     - 971,463 with macros
   * - 003
     - ``mltc_top``
     - 94fa613
     - global placement
     - -3.994
     - -1164.3
     - -0.731
     - not routed
     - not routed
     - 6,276,141 with blocks
   * - 004
     - ``mltc_top``
     - f80051a
     - global placement
     - -0.243
     - -0.243
     - -0.688
     - not routed
     - not routed
     - 6,296,592 with blocks
   * - 005
     - ``mltc_beam``
     - see record
     - global placement
     - +0.055
     - 0
     - -0.40
     - not routed
     - not routed
     - 20,168 instances
   * - 006
     - ``mltc_beam``
     - 6d706bf
     - GDS, sign-off run
     - +0.076
     - 0
     - -0.032
     - 0
     - 0
     - 426,796 cells
   * - 007
     - ``mltc_top``
     - 64b2186
     - global placement
     - +0.061
     - 0
     - -0.846
     - not routed
     - not routed
     - 10,049 instances
   * - 008
     - ``mltc_beam``
     - see record
     - GDS, sign-off run
     - +0.130
     - 0
     - -0.035
     - 0
     - 0
     - 427,035 cells
   * - 009
     - ``mltc_top``
     - 558cd3b
     - clock tree
     - +0.079
     - 0
     - +0.032
     - not routed
     - not routed
     - 318,897 cells
   * - 010
     - ``mltc_beam``
     - 558cd3b
     - ECO, timing sign-off
     - +0.136
     - 0
     - +0.056
     - 0
     - 0
     - 427,928 cells
   * - 011
     - ``mltc_top``
     - c81d104
     - global route
     - +0.058
     - 0
     - +0.001
     - 0
     - not routed
     - 321,294 cells
   * - 012
     - both
     - ba3aaeb
     - ``make signoff`` from a clean checkout
     - +0.136, -0.389
     - 0, -9.816
     - +0.056, -0.017
     - 0, 0
     - 0, 0
     - 427,928 and 321,484 cells
   * - 013
     - both
     - af34137
     - ``make signoff``, partition stages of run 012
     - +0.136, -0.089
     - 0, -0.247
     - +0.056, +0.008
     - 0, 0
     - 0, 0
     - 427,928 and 322,989 cells
   * - 014
     - both
     - 2610e02
     - ``make signoff``, both levels SIGNOFF PASS
     - +0.136, +0.032
     - 0, 0
     - +0.056, +0.008
     - 0, 0
     - 0, 0
     - 427,928 and 323,714 cells
   * - 015
     - ``mltc_top``
     - f59b73c
     - ``repair_timing`` on run 014's routed top, no layout
     -
     -
     -
     -
     -
     -
   * - 016
     - ``mltc_top``
     - f59b73c
     - wire model fitted to extraction, routed from run 014's tree
     - +0.036
     - 0
     - -0.016
     - 0
     - 0
     - 322,375 cells
   * - 017
     - ``mltc_top``
     - f59b73c
     - ECO, output stage at its pins, flat timing
     - +0.195
     - 0
     - +0.040
     - 0
     - 0
     - 320,263 cells
   * - 018
     - ``mltc_beam``
     - f59b73c
     - ECO, tie cells split at placement
     - -0.289
     - -0.710
     - +0.014
     - 0
     - 0
     - 428,226 cells
   * - 019
     - ``mltc_top``
     - 5457531, ECO at 6a12bb5
     - ECO, partitions balanced on the routed wires, flat timing
     - +0.036
     - 0
     - +0.024
     - 0
     - 0
     - 320,543 cells before the ECO
   * - 020
     - both
     - 6a12bb5
     - ``make signoff`` from a clean checkout, both levels SIGNOFF PASS with ``--record`` and ``--release``, release 1.0
     - +0.136, +0.193
     - 0, 0
     - +0.056, +0.037
     - 0, 0
     - 0, 0
     - 427,928 and 322,254 cells
   * - 021
     - ``mltc_beam``
     - 6a12bb5, models at 432ae8d
     - timing models traced and rewritten on run 020's databases, model check within the bounds
     -
     -
     -
     -
     -
     -
   * - 022
     - both
     - 432ae8d, top at 16d8943
     - partition from a clean checkout, top rebuilt from its floorplan, both levels SIGNOFF PASS with ``--record`` and ``--release``, release 1.0.1
     - +0.136, +0.342
     - 0, 0
     - +0.056, +0.063
     - 0, 0
     - 0, 0
     - 427,928 and 321,570 cells
   * - 023
     - ``mltc_top``
     - ECO stages at the commit that adds them, on run 020's top
     - output-status ECO: change set, placement, routing, a first repair, GDS; no sign-off
     - -0.749
     - -3.399
     - -0.307
     - 0
     - 0
     - 328,245 cells
   * - 024
     - both
     - 961b85c, ECO at e69fe36
     - release 1.0.1 from a clean checkout (both levels SIGNOFF PASS with ``--record`` and ``--release``), the output-status ECO on its top: SIGNOFF PASS with ``--record``, flat timing missed by 0.039 ns at one register
     - +0.136, +0.342, +0.107
     - 0, 0, 0
     - +0.056, +0.063, +0.065
     - 0
     - 0
     - 427,928, 321,570 and 330,128 cells
   * - 025
     - ``mltc_top``
     - ECO from its skew stage at 78b93df
     - release 1.1: the ECO with four output-stage registers clocked later; SIGNOFF PASS with ``--record`` and ``--release``, every own check passing on its top, hand-off from its database
     - +0.243
     - 0
     - +0.065
     - 0
     - 0
     - 330,186 cells
   * - 026
     - all three
     - configurations of 21c92cb, on the layouts of runs 024 and 025
     - sign-off with the kit's own standard-cell Liberty in place of the older revision that the command takes by default: all three SIGNOFF PASS with ``--record`` and ``--release``
     - +0.068, +0.195, +0.096
     - 0, 0, 0
     - +0.028, +0.051, +0.049
     - 0
     - 0
     - 427,928, 321,570 and 330,186 cells
   * - 028
     - ``mltc_top``
     - probe scripts at this record's commit, on run 025's ECO layout
     - the ECO's placement estimate against its routed extraction: the new nets' capacitance 1.40 times the estimate (longer wires, and a wire model without the slow corner's scale); no stage changed
     - -0.074 (estimate), -0.966 (routed)
     -
     -
     -
     -
     -
   * - 027
     - all three
     - 6026036, from a clean checkout
     - release 1.1 by one ``make -j3 signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1``: every layout equal to runs 024 and 025, all three SIGNOFF PASS with ``--record`` and ``--release``, every own check and the hand-off passing, status 0 in 4 h 13 min
     - +0.068, +0.195, +0.096
     - 0, 0, 0
     - +0.028, +0.051, +0.049
     - 0
     - 0
     - 427,928, 321,570 and 330,186 cells
   * - 030
     - ``mltc_beam``
     - 47fe0a3, breakdown on the five interval power checks
     - power breakdown by the timer's clock nets and a unit for every cell: idle clock network 2.991 mW (was 1.682), idle combinational 0.001 mW (was 1.310), no cell without a unit
     -
     -
     -
     -
     -
     - 55,277 instances
   * - 029
     - ``mltc_beam``, ``mltc_top``
     - 8ef0003, release 1.1's layouts rebuilt from a clean clone
     - the partition's power over the firing interval (10.29 mW, 2,007 nJ, busy 35.99 mW, idle 3.88 mW) and the top's IR drop fed at the strap ends (0.77% VDD); no stage changed
     -
     -
     -
     -
     -
     -
   * - 031
     - all three
     - a79d3bb on release 1.1's layouts rebuilt from 47fe0a3
     - all three SIGNOFF PASS with ``--record`` after the benches' interval runs; the top over the interval 65.32 mW (12,740 nJ), busy 176.01 mW, idle 38.29 mW, each partition copy at its own run of the same window; the partition's compounding and store halves 51.46 and 19.97 mW; strap-end IR drop 0.77% at every strap, 1.09% at every fourth (fails); no stage changed
     - +0.068, +0.195, +0.096
     - 0, 0, 0
     - +0.028, +0.051, +0.049
     - 0
     - 0
     - 427,928, 321,570 and 330,186 cells
   * - 032
     - ``mltc_top``
     - a79d3bb on release 1.1's layouts
     - flat power of release 1.1's top with its four partitions simulated as final netlists: interval 65.17 mW, busy 175.52 mW, idle 38.23 mW, within 0.3% of sign-off; workload 147.59 mW, 12.83% below sign-off's fixed partition figure; no stage changed
     -
     -
     -
     -
     -
     -
   * - 033
     - both
     - b11a3ee to ea0bb9d
     - ``OUTPUT_STATUS`` folded into the sources; clock gates in the RTL (72 a partition, 57 at the top); function checks on both levels; ``make test-gating``, 38 simulations and 11 negative cases
     -
     -
     -
     -
     -
     - 18,558 and 6,933 synthesized cells
   * - 034
     - ``mltc_beam``, ``mltc_top``
     - c055a41
     - release 2.0 layouts; partition SIGNOFF PASS with ``--record``, top SIGNOFF OPEN with ``--record`` (mutants, ``tool:`` row); the top's gates moved from the root to their units
     - +0.060, +0.051
     - 0, 0
     - +0.098, +0.050
     - 0
     - 0
     - 437,766 and 347,305 cells
   * - 035
     - ``mltc_beam``, ``mltc_top``
     - c055a41 on run 034's layouts
     - power over the interval with the clock gates: partition 6.54 mW (idle 0.020), top 34.17 mW, 6,663.3 nJ (idle 2.172); every own power goal met; no stage changed
     -
     -
     -
     -
     -
     -
   * - 036
     - ``mltc_beam``, ``mltc_top``
     - 2f444e6
     - slips, the weight table under ``rst_n`` and the scan pins on the south edge; partition rebuilt unchanged (SIGNOFF PASS with ``--record``), top laid out anew, SIGNOFF OPEN with ``--record`` (mutants, ``tool:`` row); clock offset of ``u_beam3`` +0.127 ns, a miss
     - +0.060, +0.083
     - 0, 0
     - +0.098, +0.050
     - 0
     - 0
     - 437,766 and 354,015 cells
   * - 037
     - ``mltc_beam``, ``mltc_top``
     - f9aaa9f, ECO with 783a4bf
     - cut firings give up as unsure slips, starts held as the lanes stop, no admission in a resynchronization; top laid out anew, ECO rerun three times (latency at the pin's edge, feeds kept in place, later clocks within 0.10 ns, sizing); partition unchanged; top SIGNOFF OPEN with ``--record`` (mutants, ``tool:`` row); clock offset within 0.05 ns at every copy
     - +0.060, +0.048
     - 0, 0
     - +0.098, +0.050
     - 0
     - 0
     - 437,766 and 360,723 cells
   * - 038
     - ``mltc_beam``, ``mltc_top``
     - df38a42, ECO with 8676fa4
     - discarded cut firings give up as unsure slips, no go-on beside a saturated count; top laid out anew, its ECO reading the port budgets on the routed wires; partition unchanged; top SIGNOFF PASS with ``--record`` (extra DRC rules left out as at a release, all six passed in the run before); clock offset within 0.02 ns at every copy
     - +0.060, +0.105
     - 0, 0
     - +0.098, +0.050
     - 0
     - 0
     - 437,766 and 369,044 cells
   * - 039
     - ``mltc_beam``, ``mltc_top``
     - df38a42, flow of the commit that records it
     - diodes beside every hardened block's inputs and the gates its outputs drive, at both levels, and a strict antenna check of each GDS; the model check on worst paths; both levels laid out anew from an empty build folder, the top's ECO taking out a far balance buffer and mending register clock edges; both SIGNOFF PASS with ``--record``
     - +0.027, +0.135
     - 0, 0
     - +0.101, +0.013
     - 0
     - 0
     - 441,794 and 371,386 cells
