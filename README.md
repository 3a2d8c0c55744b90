# BOTEIN-MLTC

BOTEIN-MLTC is the multi-line-transmit compounding engine of a cardiac
volumetric ultrasound receive ASIC. Four beams are fired at once, and each
returns 16 receive lines of 256 complex samples. Successive firings step by
half a beam, so for every position that two firings share the block rotates
the stored line into phase with the new one and outputs their weighted sum.
It is implemented on IHP SG13G2 at 115 MHz on the foundry's approved cell
subset, as a partition `mltc_beam` (one beam, four two-port SRAMs) hardened
once and placed four times, and a top `mltc_top` (framers, weight table,
merger, APB) with three SRAMs.

![Routed top: four partitions in two rows, the spine with its three macros between them, the keep-out at the northeast corner](runs/mltc_top_039_routed.png)

The picture is the routed top of run 039, drawn from its GDS by
`scripts/gds/picture.py`. The routed partition of run 039 is in
`runs/mltc_beam_039_routed.png`, release 1.0.1's top in
`runs/mltc_top_routed.png`, and the top after the `OUTPUT_STATUS` ECO
(run 025) in `runs/mltc_top_output_status_routed.png`.

## Release 2.0, in progress

Release 2.0 adds clock gating at both levels and is not released yet. The
main line builds `mltc_top` with `OUTPUT_STATUS` from its RTL: the patch
series of release 1.1 is part of the specification, RTL, model, bench and
cases, and the ECO stages and their configuration have left the main line.
The benches and their cases are fixed for this release, and `signoff lock`
passes. The clock gates are specified in the specification's section Clock
gating, reviewed in the review table (CG-1 to CG-9), and checked by `make
test-gating`, which runs each level with its gates against an ungated copy
(run 033).

Run 036 laid the top out again with three mends, and rebuilt the partition
unchanged. A lane that loses, gains or cuts a firing start is now a slip:
the join stops the lanes, completes the firing it was admitting with zero
samples, and admits the lanes again at a firing start that all four reach,
marked as a frame start (specification, section Top, Slips). The top
bench runs it in `start_slips` and `slip_reset`, and `make test-slips`
checks every admitted sample of more cases. The weight
table's macro now takes its enables and address only from registers that
`rst_n` clears at a `clk` edge, and `make test-gating` drops `rst_n` between
edges while a broadcast read and a weight write meet. Every scan pin is on
the south edge, and the floorplan check takes the requirement's sides from a
table of its own.

Run 037 laid the top out again with two more mends of the slips, and
rebuilt the partition unchanged. A firing start that arrives before its
lane's firing has four whole lines is an unsure slip: it may be an extra
start or the next firing's start after a cut, the counts of discarded
samples cannot tell which, and the lanes give up and go on after a pause.
A lane whose source cut a firing in its first lines was joined one firing
ahead for good before. A firing start that a framer holds in its pin
register or queue when the lanes stop, or when its lane is dropped, is now
kept as its next start, where it was cleared with its firing before. The
join admits nothing in the first cycle of a resynchronization. The top
bench gained `cut_firing` (its lost-start and extra-start cases are now
the two segments of `start_slips`, since the sign-off command allows twelve
runs), and `make test-slips` runs the four lanes on one firing schedule,
with cuts at several points of the first 512 samples and a start in the
pin register as the lanes stop. The interface asks the four sources to keep
one firing schedule. The ECO now reads each partition's register latency at
the edge its clock pin sees and keeps the partitions' feeds in place, which
brings the clock offset between the levels within its target at every copy.

Run 038 laid the top out again with two more mends of the realignment, and
rebuilt the partition unchanged. The counts of discarded samples place a
lane only if every firing that it discards is whole, so while a framer
discards it now counts the firing that it discards, and a firing start that
ends that firing before four whole lines is an unsure slip. A lane that
discarded a firing its source had cut short, after another lane's slip,
after its own slip or after the join dropped it, went on a firing ahead
before. The join no longer goes on beside a saturated count, which it did
when every lane took an unsure slip. Samples sent after the end of a
firing, fewer than four lines of them, now make the lanes give up as well.
The top bench's `cut_firing` and `framing` runs gained segments, and `make
test-slips` and `make test-gating` gained the cases of both mends. The top's
ECO now reads its port budgets on the routed wires, as sign-off does.

Run 039 laid both levels out again with diodes at every hardened block. Read
on the GDS with the gates and metal inside the SRAMs, which the router's own
check does not see, nets into the partition's SRAM inputs broke the antenna
rule, since that check counts a driver or diode that only a higher metal
joins. A diode now stands beside every input of an SRAM or partition and
beside every gate that one of their outputs drives, at both levels, and is
added again wherever a repair or the ECO puts a buffer between a block and
its net. `make check-antenna-strict` reads each level's GDS with a stricter
copy of the kit's antenna deck, written at run time: the partition routed
without the diodes has 22 markers above its bound, and neither level of run
039 has any (the top has 23 that stand, at ratios of at most 200.5). The
model check now reads each input's slack from its worst
path, where it had read the first cell's graph slack inside a copy, which
made the partition's model look 0.31 ns pessimistic at the hold of
`in_valid`. The directed gating case `rst_n_at_firing_done` reads every
firing count after a reset taken while the framers' `firing_done` pulses
open the counts' gates. The top's ECO can now take out a balance buffer
that legalization put far from its partition's feed, and mends a register's
clock edge that sign-off's bound at the typical corner would miss.

| figure | release 1.1 | release 2.0 | run |
| --- | --- | --- | --- |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` | 039 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record`, the kit's extra DRC rules left out as at a release (all six passed on run 038's layout) | 039 |
| partition setup / hold (ns) | +0.068 / +0.028 | +0.027 / +0.101 | 039 |
| partition workload power (mW) | 34.86 | 34.92 (goal at most 35.56) | 039 |
| partition interval (mW, nJ) | 10.29, 2,007.2 | 6.54, 1,275.2 (goal at most 7.5 mW), on run 034's partition | 035 |
| partition busy / idle (mW) | 35.99 / 3.878 | 36.07 / 0.020 (goal at most 0.30), on run 034's partition | 035 |
| top setup / hold (ns) | +0.096 / +0.049 | +0.135 / +0.013 | 039 |
| top workload power (mW) | 169.31 | 168.37 (goal at most 172.70) | 039 |
| top interval (mW, nJ) | 65.32, 12,739.9 | 34.17, 6,663.3 (goals at most 40 mW, 7,800 nJ), on run 034's top | 035 |
| top busy / idle (mW) | 176.01 / 38.29 | 177.56 / 2.172 (goal at most 6.0), on run 034's top | 035 |
| clock gates, partition / top | 71 / 2 | 72 / 57 | 033 |
| top registers behind a gate | 4.6% | 98.8% | 033 |

The layouts are those of run 039, both built from an empty build folder
with the RTL of commit `df38a42` (unchanged since run 038) and the flow of
the commit that records the run, whose files every stage's stamp matches. Both sign-offs ran with `--record` on those layouts, with the benches
and cases of commit `05cb972`, and `runs/signoff.csv` holds their figures
in place of release 1.1's, which stay at its commit. The power over the
interval (run 035) was measured on run 034's layouts and was not repeated.
The layout pictures are `runs/mltc_beam_039_routed.png` and
`runs/mltc_top_039_routed.png`.

Every other figure below is release 1.1's.

**Release 1.1 is commit `6026036`.** It adds the register `OUTPUT_STATUS`
(0x030, back-pressure counts in the `clk` domain) to the release 1.0.1 top as
a functional ECO: the frozen sources stay as they are, the change is a patch
series in `eco/output_status/` at that commit, and the ECO stages of
`flow/make/eco.mk` apply the netlist difference to the signed-off top's routed database.
The ECO's patches and scripts (`eco/output_status/`, `flow/eco/output_status/`,
`flow/make/eco.mk`, `flow/make/eco_source.mk`, `scripts/eco/apply_patch.py`
and `signoff/mltc_top_output_status.toml`) stay in the tree as they were at
`6026036`, where they run. The main line's Makefile includes none of them,
and CI runs none of them. Run
027 built it from a clean checkout with one command, `make -j3 signoff
SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1 SIGNOFF_JOBS=5`, in 4 h 13 min with
status 0: release 1.0.1, the ECO on its top, all three configurations
(`mltc_beam`, `mltc_top`, `mltc_top_output_status`) with SIGNOFF PASS under
`--record` and again under `--release`, every own check on both tops, and
the hand-off views from the ECO's database, with both timing models within
their bounds against flat timing. Its layouts equal those of commit
`78b93df` (runs 024 and 025) line for line. Since commit `21c92cb` sign-off
times standard cells with the kit's own Liberty, as the flow does, in place
of an older revision of the library that the sign-off command takes by
default (run 026).

**Release 1.0.1 is commit `16d8943`.** It keeps the RTL of release 1.0
(commit `6a12bb5`) and corrects the flow: the timing models of both levels
are measured with their derates, edges and loads and checked against flat
timing within bounds, scan shift runs through the final netlists, the
hand-off GDS is checked against the GDS that was signed off, and the release
check is `make release`. Runs 022 and 024 built it, and both levels gave
SIGNOFF PASS with `--record` and again with `--release`.

To rebuild either release, check out its commit in a fresh clone and run
`make -j3 signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1 SIGNOFF_JOBS=5`
(release 1.1, 4 h 13 min in run 027), or `make signoff
SIGNOFF_ARGS=--record` and then `make release` (release 1.0.1). Both
commits predate the fixed benches of release 2.0, so their lock check fails
on the top bench and its interval case, which now include `OUTPUT_STATUS`.
Release 1.0.1 also signs off with the sign-off command's older default
Liberty (run 026).

The figures below come from runs 024 and 025 (commits `961b85c` for both
levels and `78b93df` for the ECO), and the sign-off figures from run 026
(configurations of commit `21c92cb` on those layouts), as each row names.
Run 027 (commit `6026036`) rebuilt every layout and repeated every figure;
run 024's partition and release 1.0.1 top equal run 022's. The power over
the firing interval and the IR drop fed at the strap ends come from runs 029
to 032, on release 1.1's layouts rebuilt from commit `47fe0a3`, which equal
run 027's. Runs 030 to 032 used the sources of commit `a79d3bb`, release
1.1's with the benches' interval runs added, under which all three
configurations give SIGNOFF PASS with `--record`.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C, 5% OCV | partition setup slack +0.027 ns, top +0.135 ns | 039 |
| hold | met at the fast corner | partition +0.101 ns, top +0.013 ns | 039 |
| flat timing across both levels | setup and hold met in both modes | func setup +0.027 ns, hold +0.013 ns (worst over every group); shift setup +7.344 ns, hold +0.013 ns | 039, `make flat-timing` |
| clock offset between the levels | within 0.05 ns at the slow corner | +0.006 ns over all copies; u_beam0 +0.005, u_beam1 +0.004, u_beam2 +0.007, u_beam3 +0.009 ns | 039, `make check-port-skew-flat` |
| timing models against flat timing | at most 0.020 ns optimistic and 0.150 ns pessimistic | partition model between -0.002 and -0.029 ns at slow and -0.005 and -0.015 ns at fast (pessimistic throughout); top model between +0.011 and -0.080 ns at slow and +0.010 and -0.044 ns at fast; every input's slack read from its worst path | 039, `make handoff-model-check` |
| throughput | a firing in about 4,100 cycles | 4,096 cycles at both levels | 024, 025, benches |
| latency, partition port to port | fixed, at most 42 cycles | 40 cycles for every sample (largest and smallest 40) | 024, partition bench |
| partition size | about 18,000 instances | 18,530 synthesized cells at R = 14, 22,159 placed | 024 |
| top size | about 10,000 instances | 8,215 synthesized cells, 18,110 in the final layout | 039 |
| the ECO's size | bounded by its own goals | 770 cells added (goal 830), 296 removed (330), 0 resized (0), 0 start cells moved, 1,931 nets rerouted (2,100) | 025, the frozen check |
| rotator stages | 11 to 16 | 14 | 001 |
| partition utilization | 53% at the start | 52.7% planned, 50.8% placed; the sign-off tool's reading, with macros, is 72.3% | 002, 022 |
| outline, partition | at most 1,443,624 um2, the outline at RTL freeze | 1,474.56 x 979.02 um (1,443,623.7 um2) | 024 |
| outline, die | at most 8,453,530 um2, 1.5 times as wide as tall | 3,561.12 x 2,373.84 um (8,453,529.1 um2), keep-out 475.20 um, unchanged by the ECO | 024, 025 |
| channels between partitions | at most 25 um | 20 um | 025, `make check-floorplan-final-top` |
| pin edges | `bf_` west, `sc_` east, APB, clocks and scan south | met at both levels, every scan pin south | 039, `make check-floorplan check-floorplan-final-top` |
| cells off the approved list | none at every level | none in the netlists, databases and GDS of both levels | 039, `make check-cells check-gds-cells` |
| hold buffers | under 10% of cell area | partition 1,840 (3.02%), top 3,049 (5.96%) | 039, `make check-hold-buffers` |
| skew at port registers | 3% of the period or 500 ps | partition 0.257 ns, top 0.425 ns, flat 0.430 ns, slow corner | 039, `make check-port-skew-beam check-port-skew-top check-port-skew-flat` |
| static IR drop | 3% in all, 2% partition, 1% top | partition 0.20%, top 0.41% | 039 |
| DRC and LVS | clean, no waiver | clean at both levels; the top's sign-off leaves out the kit's extra rules as a release of over 10,000 cells does, and all six extra decks passed on run 038's layout with no marker, not on run 039's | 039 |
| antennas | repaired | clean at both levels in sign-off; on the GDS with the macros' gates and metal and a driver or diode counted only from the metal that joins it, the partition has no marker and the top 23 markers at ratios of at most 200.5 (limit 200, up to 220 stands), at two nets | 039, `make check-antenna-strict` |
| electrical | Liberty's slew, load and fanout limits | met at both levels | 039 |
| power on the workload | none given | partition 34.9 mW, top 168.4 mW with four partitions | 039 |
| power over the firing interval | none given | partition 10.29 mW average, 2,007 nJ per 195 us interval, 35.99 mW busy (51.46 mW compounding, 19.97 mW storing), 3.88 mW idle; top with four partitions 65.32 mW average, 12,740 nJ per interval, 176.01 mW busy, 38.29 mW idle, of which 22.76 mW in the top's own cells; a flat reading of the top within 0.3% in every window | 030, 031, 032, `make power-breakdown-beam signoff-interval-top power-breakdown-top-windows power-flat-top` |
| IR drop fed at the strap ends | 1% top, 3% in all | every TopMetal2 strap fed at both ends: VDD 0.77%, VSS 0.71%; every second strap 0.87% and 0.82%; every third 0.98% and 0.99%; every fourth 1.07% and 1.09% (fails); one end only 1.70% (fails) | 031, `make signoff-strap-ends signoff-strap-ends-variants` |
| line and branch coverage | 90% | partition 100% and 100%; top 99.5% (756 of 760) and 99.3% (273 of 275), 2 points excluded for a reason | 039 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 86.7% and 100%; top 86.7% and 85% | 039 |

## Status

Closed:
- Release 2.0's base: `OUTPUT_STATUS` is folded into the sources, the fixed
  benches and cases are reproduced exactly, `signoff lock` passes, and the
  ECO stages have left the main line.
- The clock-gating section of the specification, the review table of the
  clock-gating plan (CG-1 to CG-9) with the test that covers each finding,
  and the gated RTL of both levels (run 033).
- `make test-gating`: each level with its gates against an ungated copy,
  every run of both benches and 17 directed cases, every output in every
  cycle, with 12 negative cases, in CI (runs 033, 036 to 039). The directed
  case `rst_n_at_firing_done` also checks every `FIRINGS_b` against the
  interface after a reset taken while the framers' `firing_done` pulses
  open the counts' gates, a fault that the gated and ungated copies share
  and that no other test showed; its negative case mutates both copies.
- `make test-slips`: the top's realignment after a slip in 63 cases of a
  slip bench that checks every admitted sample and, where a case lists
  them, the firings admitted, with lanes on one firing schedule, the stated
  cost of a stray start as a known miss and eight negative cases, in CI
  (runs 036 to 039).
- The gated partition gives SIGNOFF PASS with `--record` on the layout of
  run 039 (setup +0.027 ns, hold +0.101 ns, 34.92 mW, IR drop 0.20%,
  mutants 26 of 30 and 20 of 20), and met its own power goals on run 034's
  layout (run 035).
- Antennas on the GDS (run 039): a diode stands beside every input of an
  SRAM or partition and beside every gate that one of their outputs
  drives, at both levels, put in before global routing and again wherever
  a repair or the ECO puts a buffer between a block and its net; the
  partitions' clock pins, each with its feed beside it, are left out.
  `make check-antenna-strict` reads each level's GDS with the macros' gates
  and metal and counts a driver or diode only from the metal that joins
  it: the partition routed without the diodes has 22 markers above the
  bound of 220 (worst 266.3), run 039's partition none, and run 039's top
  23 markers that stand (two nets, ratios of at most 200.5). Its negative
  test runs in CI.
- The model check reads every input's slack from its worst path, and both
  timing models lie within their bounds at both corners (run 039). The
  partition's hold of `in_valid` had read 0.28 to 0.31 ns pessimistic
  because the flat side took the graph slack of a copy's first input cell,
  whose required time does not follow each path's capture clock.
- Slips at the top (run 036): a lane that loses, gains or cuts a firing
  start is detected, the join completes its firing with zero samples and the
  lanes go on together at a later firing start marked as a frame start. The
  specification (Framers, Slips, Resynchronization, Join), the model, the RTL
  and the top bench cases `start_slips` (a lost and an extra start) and
  `slip_reset`, all of which fail on the RTL before the mend. The mend was reviewed with a
  bench that tags every sample, and the review's six faults are mended but
  one, whose cost the specification states (review table, SL-1 to SL-7).
- The weight table's macro takes its enables and address only from
  registers that `rst_n` clears at a `clk` edge; the macro wrapper checks
  it in every simulation, and `make test-gating` drops `rst_n` between edges
  as a broadcast read and a weight write meet (SL-8, run 036).
- Every scan pin of the top is on the south edge, and the floorplan check
  takes the requirement's pin sides from a table of its own, with a negative
  case of a scan pin on the west edge (SL-9, run 036).
- Cut firings and held starts (run 037): a firing start before four whole
  lines is an unsure slip that makes the lanes give up, since no count can
  tell an extra start from the next firing after a cut, and a lane whose
  source cut a firing in its first lines is no longer joined a firing ahead
  for good. A firing start in a framer's pin register or queue as the lanes
  stop, or as its lane is dropped, is kept as its next start. The join
  admits nothing in the first cycle of a resynchronization. Specification
  (Framers, Slips), model, RTL, the top bench case `cut_firing`, the `make
  test-slips` cases `cut_N`, `cut_300_interval` and `stop_start*`, and the
  `make test-gating` cases `unsure_slip` and `start_at_stop`; `cut_firing`,
  `cut_1` to `cut_300` and `stop_start` fail on the RTL before the mend
  (review table, SL-10 to SL-12).
- Discarded cut firings and saturated counts (run 038): while a framer
  discards, it counts the firing that it discards, and a firing start that
  ends that firing before four whole lines is an unsure slip, after a stop,
  after the lane's own slip and after the join drops the lane. After its
  own early start a lane also measures the firing that the start may have
  begun. The join never goes on beside a saturated count. Specification
  (Slips), model, RTL, the top bench's `cut_firing` (second segment) and
  `framing` segments, the `make test-slips` cases `lost_cut_N`,
  `slip_cut_N`, `drop_cut_N`, `unsure_all` and `unsure_all_stall`, and the
  `make test-gating` cases `lost_cut`, `slip_cut` and `unsure_all`;
  `cut_firing`'s second segment and every new `make test-slips` case fail
  on the RTL before the mend (review table, SL-13 and SL-14).
- The clock offset between the levels is within its target at every copy
  (runs 037 to 039): the ECO reads each partition's register latency at the edge
  its clock pin sees, keeps the feeds in place, sizes its own balance
  buffers in a later round, takes out one that legalization put far from
  its feed, and reads every copy again on the routed wires.
- The top of run 039 gives SIGNOFF PASS with `--record`: setup +0.135 ns,
  hold +0.013 ns, 168.37 mW, IR drop 0.41%, mutants 26 of 30 and 17 of 20,
  coverage 756 of 760 lines and 273 of 275 branches. The configuration
  leaves out the kit's extra DRC rules, as a release of over 10,000 cells
  does; all six extra decks passed on run 038's layout with no marker and
  were not run on run 039's. Its own checks ran on the final layout and
  pass: flat timing in both modes, port skew and the clock offset between
  the levels, hold buffers, approved cells on netlists, databases and GDS,
  scan shift through all 20 chains of the final netlist, the reset check,
  the floorplan checks, the strict antenna check, and their negative cases.
- The interface asks the four beamformer lanes to keep one firing schedule,
  and the stored-lines flag's sentence names the join's zero samples.
- The interface and specification sentences on the wait-count bound, the
  reset that interrupts an APB access, cut firings at the partition, the
  partner after a padded firing, `frame_start` at the join, runs of samples
  outside a firing, writes to read-only registers, the start of the 64 idle
  cycles, when `bf_ready` is high, both resets ending together and the first
  cycle after `rst_n`.
- The specification, the interface and the review table, with every finding
  of both design reviews and of the ECO review (ECO-1 to ECO-6) covered by a
  named run.
- RTL of both levels and the Python reference model. The RTL of release
  1.0 is commit `64b2186`, and release 1.1 added `OUTPUT_STATUS` as a patch
  series over it, which the main line has folded into its sources. The
  folded sources reproduce the fixed cases exactly (`make cases`). Both
  benches pass every run on the RTL, with coverage and mutants above their
  bars, and coverage is part of CI.
- Both levels of release 1.0.1 give SIGNOFF PASS in every check, and again
  with `--release`, which allows no open item (runs 022 and 024, and with
  the kit's own Liberty run 026).
- The timing models are written by `flow/common/timing_model.tcl`, which
  measures every check and clock-to-output arc with the derates, over the
  clock pin's edge and the input edge or load, and gives each output its
  latest and earliest arc (run 021). The model check's flat side now counts
  the top's port budgets from the same reference registers as the model
  side (run 024), which removed the 0.033 ns that run 022 read at the
  partition's scan inputs.
- Flat timing of the top with its four partitions as netlists passes at the
  slow and fast corners in both modes, on the release 1.0.1 top and on the
  ECO's top.
- The own checks: flat timing, skew at the port registers and the clock
  offset between the levels, the hold-buffer share, the approved-list checks
  on every netlist, database and GDS, the scan shift simulation through all
  24 chains of the final netlists, the four-state reset check and the
  floorplan check, and the strict antenna check of the GDS. Each was seen
  to fail on a bad input (`make test-negative test-negative-checks
  test-antenna-strict`, 28 cases).
- The hand-off views of both levels (`make handoff`), each read back by the
  tool that consumes it and checked against the GDS that was signed off,
  with 15 negative cases, and the integration notes (`doc/integration.rst`).
- The 0.147 ns by which the flow and the flat check read the top's worst
  output-stage path slower than the sign-off command was the standard-cell
  Liberty (run 026): the command reads an older revision of the library
  unless told otherwise. With the kit's own file the sign-off command reads
  the flat check's figures, and all three configurations pass sign-off with
  `--record` and `--release`: setup +0.068 ns (partition), +0.195 ns (top
  1.0.1), +0.096 ns (top 1.1); hold +0.028, +0.051, +0.049 ns.
- Release 1.1 by one `make signoff` from a clean checkout (run 027). Its
  first attempt found the ECO stages ordered only among themselves, so that
  under `make -j3` the first ran before the approved-cell list existed; they
  now depend on the base stages they read.
- The `OUTPUT_STATUS` ECO of release 1.1, at its commit: specification,
  RTL, model and bench as a patch series; the ECO stages on the routed top (change set, placement, repair,
  routing, skew, fill, GDS) with 4 negative cases (`make test-eco-negative`);
  its sign-off under `signoff/mltc_top_output_status.toml` with a `[frozen]`
  table against the release 1.0.1 top and goals on the size of the change;
  the own checks on the ECO's top; and the hand-off from its database
  (run 025).
- Power over the firing interval at both levels (runs 030 to 032): both
  benches have an interval run with its negative cases, every cell of both
  levels has a class and a unit, each top window counts the partition
  copies at their own run of the same window, a flat reading of the top
  agrees within 0.3%, and the strap-end IR runs check that each copy counts
  at the partition's recorded power. With the interval figures recorded,
  all three configurations give SIGNOFF PASS again (run 031).

Open:
- Release 2.0 is not released. Both levels give SIGNOFF PASS with
  `--record`, but the release run, one `make signoff` from a clean checkout
  with `--record` and `--release`, was not run, and `make release` neither.
  Run 039 built both levels from an empty build folder stage by stage, its
  top ECO three times on one routed database as the flow changed. On that
  build folder, with every layout stage up to date, `make -j3 signoff
  SIGNOFF_ARGS=--record` then ran as one command and ended with status 0
  in about 71 minutes: both sign-off runs with SIGNOFF PASS, every own
  check, the hand-off with its 15 negative cases and all four model checks.
  It was not run from a clean checkout, nor with `SIGNOFF_RELEASE=1`.
- The top's mutant survivors are 0 and 18, which only change when a clock
  gate passes the clock and which the command's equivalence proof does not
  settle on the top (`make test-gating` stands in), 19, equivalent by
  enumeration, and 22, the `pclk` copy of `rst_n` released one edge early,
  which no bench shows. In control logic 92 (lane 3's mark of its own
  early start, caught on lane 1 by `make test-slips`), 97 and 98 survive.
  The verification plan gives each reason. The pending list is empty.
- The sign-off's `levels` and `lvs` checks match the partition's GDS by
  its bytes. When the partition's finish stage runs again on the same
  database, it writes new dates into the GDS header, and the top then fails
  both until the partition is signed off again or the file it signed off is
  put back (run 038 put back the hand-off copy).
- The top of run 039 has 3,049 hold buffers (5.96%), against 2,396 in run
  037, and its port skew is 0.425 ns, against 0.354 ns. Neither was traced.
- The top's strict antenna check leaves 23 markers standing at two nets,
  the input of the repeater `wire4100` (199.4 on Metal3) and a pin of
  `g_beam[2].u_weight_to_beam.out_data[19]_reg` (175.4 on Metal2), both at
  a cumulative ratio of at most 200.5 against the limit of 200; a ratio of
  up to 220 stands, since the deck measures drawn shapes. The router's own
  repair passed both. The partition's figure without the diodes comes from
  a scratch build outside the flow (this run's global route without the
  guard, routed and finished without the ECO).
- The top's ECO gives a register whose clock pin sees more than 0.19 ns at
  slow a larger leaf buffer, or a buffer of its own. Sign-off's bound is
  0.150 ns at the typical corner, and `g_lane[0].u_framer.queue[74]_reg`,
  placed 600 um from the rest of its leaf, read 0.154 ns there before the
  step. The step's bound at slow stands for about 0.134 ns typical, so five
  `u_join` admit registers got a buffer of their own that the bound alone
  did not need.
- Two points of the top are reached by no run of the top bench: a short
  last line padded to the end of its firing, and the join draining with
  full FIFOs, which `make test-slips` reaches.
- A stray firing start on one lane just before its real start, in the cycle
  in which the lanes go on, joins one sample of the stray firing before the
  unsure slip of the real start makes the lanes give up (SL-7, the known
  miss of `make test-slips`).
- Costs that the specification states, seen in `make test-slips`: an
  extra start or a cut in the first four lines of a firing, also of a
  firing that a lane discards, makes the lanes give up, so with firings
  back to back they go on only after the traffic pauses; so do fewer than
  four lines of samples sent after the end of a firing, which the top cannot
  tell from a firing that lost its start and was cut; a firing start that
  another lane passed on in the cycle of a slip is emptied with its FIFO,
  and that firing is lost (`stop_start_passed`).
- Two firings that one lane's source cuts back to back, so that together
  they hold exactly one firing's samples, cannot be told from one firing
  with an extra start, and that lane goes on a firing ahead. The
  specification states it, and no committed run has it.
- The top's ECO reads its port budgets again once the routed parasitics
  are loaded, as sign-off counts them, where it had counted them from a
  reference register chosen on estimated wires and read the sc_ready path
  into the stall counter 0.182 ns better than sign-off (run 038). The
  partition's ECO does not, since there the same step read its setup at
  -0.055 ns where its sign-off reads +0.060 ns; that difference was not
  traced. The stall counter still sits 2.2 mm from its pin.
- `make test-gating` keeps 19 load-enable gate names (the partition's 5 and
  the merger's capture gate from release 1.1, and 13 of the top's) closed
  as designed in the ungated copy, since their registers hold by the gate
  alone. The fixed benches miss four enable faults that only its directed
  cases catch.
- The top's gates stand beside their units rather than beside the clock
  root as first planned, because fixed at the root they left the top's
  registers 3.9 ns after the always-on ones (run 034).
- Carried in from release 1.1: the partition model's clock tables now reach
  0.32 ns and the top's fanout repair leaves out `sg13g2_buf_1`. Run 036 ran
  the flat check and the model check on them (above), but neither change was
  compared with the old worst path; the latency file that balances the
  partitions is unchanged.
- The flat power reading of release 2.0's top, the strap-end IR drop with
  the new power and the power over the interval were not run on the tops of
  runs 036 to 039, nor the interval power on run 039's partition, which now
  carries 847 more diodes.
- The ECO's placement estimates read its new paths up to 0.9 ns faster
  than the routed extraction, so its repair before routing leaves most of
  the work to the rounds after it. Run 028 traced it to the new nets: their
  routed capacitance is a median 1.40 times the estimate, from wires 16%
  longer in all and a placement wire model without the slow corner's
  scale. The place stage was not changed.
- `u_beam2`'s clock pin sees a 0.214 ns edge at slow, beyond the partition
  model's clock table (0.16 ns), which the timer then extrapolates; the model
  check still passes at that copy.
- The partition splits its tie nets at the clock tree stage. Split at
  placement, its input paths lost 0.29 ns of setup (run 018), and the cause
  was not traced. The top splits them at placement.
- OpenROAD's `repair_timing` crashes when it sizes cells on the routed top
  (run 015). The ECO runs it only before routing, on placement estimates,
  with every start cell and start net held; after routing it sizes added
  gates by script and inserts buffers.
- Runs 012 to 025 were signed off with the sign-off command's default
  standard-cell Liberty, an older revision (0.1.3) of the kit's library than
  the one that the flow, the flat check and the hand-off models read (0.1.4,
  under `$PDK_ROOT`). Only release 1.0.1 and 1.1 were signed off again with
  the kit's file (run 026); the earlier records keep their figures.
- The top's IR drop is signed off with every TopMetal2 supply pin fed along
  its whole length. Fed at both ends of every strap it is 0.77% (run 031),
  so the chip must meet each strap at both edges, or every second strap at
  least (see the integration guide).
- Power over the firing interval is measured at both levels (runs 030 to
  032), with every cell placed in a class and a unit, and the power guide
  gives each top unit's idle power, what stopping its clock would leave and
  its notice before the next firing. These are measurements. No clock stop
  or other power recovery is designed.
- The busy and idle energies of each level add up to less than the
  interval's (2.9% at the top, 5.3% in the partition), because the timer
  evaluates state-dependent cell power from window-average pin duties (runs
  029 and 031). The split windows are the better reading, and this was not
  corrected.
- The breakdown places the partition's flattened gates in units by the
  registers that their logic reaches. On the cells whose net names give the
  unit, this rule agrees in 93.7% of cases (run 030).
- The flat reading of the top differs from sign-off by 0.06 mW at the
  weight table's `read_data` registers, which OpenSTA gives half the
  internal power that the sign-off check gives with the same activity. The
  cause was not traced (run 032).
- The top's sign-off power on the workload run counts each partition copy at
  the partition's own workload figure (34.86 mW), but the copies take
  29.4 mW in the top's slower workload, so the top's workload figure of
  169.3 mW reads about 22 mW high (run 032).
- Power is read at the typical corner only, without glitches, and the SRAM
  power rests on the kit's SRAM Liberty, so these figures are estimates.
- The flat reading simulates the kit's cell and SRAM models as rewritten at
  build time (timing checks dropped, 10 ps output delays, two states), and
  its correct function rests on the bench passing. It takes about 30
  minutes and is not in CI. The cell map's own failures on a missing
  database or activity file were seen by hand only, since it needs the
  database.
- The latency file that balances the partitions reads them from an ideal
  port with a fixed edge, and its figures run 0.010 to 0.020 ns above the
  flat check's (runs 017 and 019).
- Surviving mutants are listed in the verification plan with their reasons.

On the sign-off command: with `--only goals` it stops with an error, rather
than passing, on a goal whose figure the run did not measure. `--record` and
`--release` cannot be given in one run, so the release check is `make
release`. A top's LVS reads the partition's sign-off report, so the
partition is signed off first.

## Tools

The flow runs on the installed tools and the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2`, which is never copied into the repository:

- OpenROAD with its Python (`openroad -python`) for floorplan, placement and
  database scripts
- Yosys with `read_slang` built in, for synthesis
- Verilator and Icarus Verilog, for the benches and the own simulations
- KLayout, for streaming and checking the GDS
- Python 3 with pytest, for the reference model's tests
- `signoff`, the project's sign-off command, configured in `signoff/`

## Test command

`make ci` is the test command, and `.ci/run` installs pytest and calls it.
It runs the model tests, both benches with coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, the partition's flow
through global placement and the top's through its floorplan, the negative
tests of the own checks, the approved-list and floorplan checks, the reset
and scan simulations, and `signoff run --early` on the placed partition and
on the top's synthesized netlist, and the simulation of each level with its
clock gates against an ungated copy with its negative cases
(`make test-gating`), the slip bench of the top with its known miss and
negative cases (`make test-slips`), and the strict antenna check on its two
small layouts (`make test-antenna-strict`). The negative
cases of the benches' interval runs, of the power breakdown, of the top's
power windows, of the partition power counted at the top, of the windows'
own power goals and of the gates' open shares run there too. The layout, sign-off, power and IR runs are not part
of CI: `make signoff` and the targets named in the table above make them.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog: `beam/` the partition, `top/` the top, `common/` wrappers and the package |
| `tb/` | the self-checking benches of both levels, and the pending list (`tb/pending`) |
| `model/` | the Python reference model |
| `tests/` | model tests, case generator, cases (`tests/cases/`), own simulation benches |
| `designs/` | the design files that the sign-off command reads |
| `flow/` | Yosys and OpenROAD stage scripts, constraints by level (`flow/sdc/`) |
| `scripts/` | Python on OpenDB, Tcl for OpenSTA and plain Python: cells, scan, floorplan and timing checks, simulations |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, verification plan, review table, integration notes |
| `runs/` | run table, run records and layout pictures |

## Building and signing off

Run `make place-beam` or `make place-top` to build a level up to global
placement, and `make finish-beam` or `make finish-top` to take it to GDS.
Every stage saves a database under `build/LEVEL/` and reruns only when the
content of its inputs changes. The partition's routed views, which the top
reads, are written to `build/beam/views/`.

Sign-off is two runs on the same build. `make signoff SIGNOFF_ARGS=--record`
builds whatever is missing to GDS, runs `signoff run` with `--record` on
each configuration, then the own checks and the hand-off. Each sign-off run
starts as soon as its layout is built, so the partition's runs beside the
top's layout.
`make release` then runs `signoff run signoff/NAME.toml --release` for every
configuration in `SIGNOFF_CONFIGS`, each in its own folder under
`build/signoff/release/`, and prints every verdict. Both must end with
status 0. The whole release procedure is also one command:

    make -j3 signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1 SIGNOFF_JOBS=5

where each configuration's release check follows its recorded run. Use
`-j2 SIGNOFF_JOBS=6` or `-j3 SIGNOFF_JOBS=5` on a machine of 15 cores. In
run 027 this command took 4 h 13 min from a clean checkout: the partition
51 minutes, the top 38 minutes more from its clock tree, the ECO 1 h 43 min,
and each sign-off run about 40 minutes.

`make handoff` writes the views for chip integration to
`build/handoff/LEVEL/` and reads each back before it writes the manifest.
`make handoff-model-check` compares the timing models of both levels with
flat timing and fails beyond 0.020 ns optimistic or 0.150 ns pessimistic.
`doc/integration.rst` describes the views.
