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

![Routed top: four partitions in two rows, the spine with its three macros between them, the keep-out at the northeast corner](runs/mltc_top_routed.png)

The picture is the routed top of run 020, drawn from its GDS by
`scripts/gds/picture.py`. The routed partition is in `runs/mltc_beam_routed.png`.

**Release 1.0 is commit `6a12bb5`**, which run 020 built from a clean
checkout with `make signoff`. Later commits add only its records and
documents. Every own check of that run passed, flat timing across both
levels in both modes included, and the hand-off views were written and read
back. Its two sign-off steps stopped at once, because they had been given
`--record` and `--release` together, which the command refuses. They were
run again in the same checkout on the same build, first with `--record`
(`make signoff-beam signoff-top`) and then with `--release`, and each gave
SIGNOFF PASS at both levels. The design is signed off. The figures below
come from run 020 unless a row names another run.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C, 5% OCV | partition setup slack +0.136 ns, top +0.193 ns | 020 |
| hold | met at the fast corner | partition +0.056 ns, top +0.037 ns | 020 |
| flat timing across both levels | setup and hold met in both modes | func: setup +0.036 ns, hold +0.024 ns (worst over every group); shift: setup +7.451 ns, hold +0.024 ns | 020, `make flat-timing` |
| clock offset between the levels | within 0.05 ns at the slow corner | -0.006 ns over all copies, worst copy -0.020 ns | 020, `make check-port-skew-flat` |
| throughput | a firing in about 4,100 cycles | 4,096 cycles at both levels | 020, benches |
| latency, partition port to port | fixed, at most 42 cycles | 40 cycles for every sample (largest and smallest 40) | 020, partition bench |
| partition size | about 18,000 instances | 18,530 synthesized cells at R = 14, 22,159 placed | 020 |
| top size | about 10,000 instances | 8,202 synthesized cells, 14,743 placed | 020 |
| rotator stages | 11 to 16 | 14 | 001 |
| partition utilization | 53% at the start | 52.7% planned, 50.8% placed; the sign-off tool's reading, with macros, is 72.3% | 002, 020 |
| outline, partition | at most 1,443,624 um2, the outline at RTL freeze | 1,474.56 x 979.02 um (1,443,623.7 um2) | 020 |
| outline, die | at most 8,453,530 um2, 1.5 times as wide as tall | 3,561.12 x 2,373.84 um (8,453,529.1 um2), keep-out 475.20 um | 020 |
| channels between partitions | at most 25 um | 20 um | 020, `make check-floorplan` |
| cells off the approved list | none at every level | none in the netlists, databases and GDS of both levels | 020, `make check-cells check-gds-cells` |
| hold buffers | under 10% of cell area | partition 352 (0.61%), top 965 (2.17%) | 020, `make check-hold-buffers` |
| skew at port registers | 3% of the period or 500 ps | partition 0.181 ns, top 0.340 ns, flat 0.212 ns, slow corner | 020, `make check-port-skew-beam check-port-skew-top check-port-skew-flat` |
| static IR drop | 3% in all, 2% partition, 1% top | partition 0.20%, top 0.40% | 020 |
| DRC and LVS | clean, no waiver | clean at both levels | 020 |
| antennas | repaired | clean at both levels | 020 |
| electrical | Liberty's slew, load and fanout limits | met at both levels | 020 |
| power on the workload | none given | partition 34.5 mW, top 167.3 mW with four partitions | 020 |
| line and branch coverage | 90% | partition 100% and 100%, top 100% and 100% with 3 points excluded for a reason | 020 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 93% and 100%, top 87% and 90% | 020 |

## Status

Closed:
- The specification, the interface and the review table, with every finding
  of both design reviews covered by a named run.
- RTL of both levels and the Python reference model. The RTL is frozen at
  commit `64b2186`, and no RTL has changed since. Both benches pass every
  run on the RTL and on the final netlists, with coverage and mutants above
  their bars, and coverage is part of CI.
- Both levels, built from a clean checkout through their ECO stages to GDS,
  give SIGNOFF PASS in every check, and again with `--release`, which allows
  no open item (run 020).
- Flat timing of the top with its four partitions as netlists passes at the
  slow and fast corners in both modes. The top's output stage is placed at
  its pins, and the partitions' clocks are balanced against the top's on the
  routed wires (runs 017 and 019). The top's wire model follows extraction,
  and its setup margin before routing is derived from the measured
  correlation (run 016).
- The own checks: flat timing, skew at the port registers and the clock
  offset between the levels, the hold-buffer share, the approved-list checks
  on every netlist, database and GDS, the scan shift simulation through all
  24 chains of the placed databases, the four-state reset check and the
  floorplan check. Each was
  seen to fail on a bad input (`make test-negative test-negative-checks`,
  22 cases).
- The hand-off views of both levels (`make handoff`), each read back by the
  tool that consumes it, with 12 negative cases, and the integration notes
  (`doc/integration.rst`).
- `signoff/pending` is empty.

Open, none of which is a sign-off item:
- The partition splits its tie nets at the clock tree stage. Split at
  placement, its input paths lost 0.29 ns of setup (run 018), and the cause
  was not traced. The top splits them at placement.
- OpenROAD's `repair_timing` crashes when it sizes cells on the routed top
  (run 015), so the ECO stages only add and size buffers.
- The partition's timing model is up to 0.374 ns optimistic against flat
  timing (the setup of `rst_n`), and the top's own sign-off rests on it.
  Flat timing covers those paths, and the integration notes give the
  differences.
- The top's IR drop is judged with every TopMetal2 supply pin fed along its
  whole length. A chip that feeds them only at their ends would see more
  drop, which was not analysed.
- The latency file that balances the partitions reads them from an ideal
  port with a fixed edge, and its figures run 0.010 to 0.020 ns above the
  flat check's (runs 017 and 019).
- Surviving mutants are listed in the verification plan with their reasons.

On the sign-off command: with `--only goals` it stops with an error, rather
than passing, on a goal whose figure the run did not measure. In run 020 the
partition's goals were judged on the bench's printed latencies (40 and 40
cycles) and on the measured die area. `--record` and `--release` cannot be
given in one run.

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
through global placement, the negative tests of the own checks, the
approved-list and floorplan checks, the reset and scan simulations, and
`signoff run --early` on the placed partition and on the top's synthesized
netlist.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog: `beam/` the partition, `top/` the top, `common/` wrappers and the package |
| `tb/` | the self-checking benches of both levels |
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

`make signoff` builds both levels from whatever is missing to GDS, ECO stages
included, runs `signoff run` on each level, then the own checks, and writes
and reads back the hand-off views. Use `make -j2 signoff SIGNOFF_JOBS=6` on a
machine of 15 cores, and add `SIGNOFF_ARGS=--record` to renew
`runs/signoff.csv`. A release check is a separate run,
`signoff run signoff/NAME.toml --release`, since the command refuses
`--record` and `--release` together. From a clean checkout run 020 took
88 minutes to build both levels and run the own checks and the hand-off, and the two sign-off runs then took 27 and 36 minutes side by side.

`make handoff` writes the views for chip integration to
`build/handoff/LEVEL/` and reads each back before it writes the manifest.
`make handoff-model-check` compares the partition's timing model with flat
timing. `doc/integration.rst` describes the views.
