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

The picture is the routed top of run 014, drawn from its GDS by
`scripts/gds/picture.py`. The routed partition is in `runs/mltc_beam_routed.png`.

Both levels pass the sign-off command: in run 014, a `make signoff` at
commit `2610e02`, the partition and the top each gave SIGNOFF PASS. The
design is still **not signed off** as a whole, because the project's own flat
timing across both levels misses on the top's own paths (see Status). The
figures below come from run 014 unless a row names another run, and the run
records in `runs/` give each run's commit.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C, 5% OCV | partition setup slack +0.136 ns, top +0.032 ns | 014 |
| hold | met at the fast corner | partition +0.056 ns, top +0.008 ns | 014 |
| flat timing across both levels | setup and hold met | inside the partitions +0.145 and +0.031 ns, between the levels +0.585 and +0.098 ns or better, top alone -0.188 and -0.007 ns | 014 |
| throughput | a firing in about 4,100 cycles | 4,096 cycles at both levels | 014, benches |
| latency, partition port to port | fixed, at most 42 cycles | 40 cycles for every sample | 014, partition bench |
| partition size | about 18,000 instances | 18,530 synthesized cells at R = 14, 22,159 placed | 014 |
| top size | about 10,000 instances | 8,202 synthesized cells, 14,816 placed | 014 |
| rotator stages | 11 to 16 | 14 | 001 |
| partition utilization | 53% at the start | 52.7% planned, 50.8% placed; the sign-off tool's reading, with macros, is 72.3% | 002, 014 |
| outline, partition | from the utilization | 1,474.56 x 979.02 um | 005, 014 |
| outline, die | 1.5 times as wide as tall | 3,561.12 x 2,373.84 um, keep-out 475.20 um (3,442.08 x 2,294.46 um before the routing band) | 011, 014 |
| channels between partitions | at most 25 um | 20 um | 014, `make check-floorplan` |
| cells off the approved list | none at every level | none in the netlists, databases and GDS of both levels | 014, `make check-cells check-gds-cells` |
| hold buffers | under 10% of cell area | partition 352 (0.61%), top 898 (2.01%) | 014, `make check-hold-buffers` |
| skew at port registers | 3% of the period or 500 ps | partition 0.181 ns, top 0.325 ns, slow corner | 014, `make check-port-skew-beam check-port-skew-top` |
| static IR drop | 3% in all, 2% partition, 1% top | partition 0.20%, top 0.39% | 014 |
| DRC and LVS | clean, no waiver | clean at both levels | 014 |
| antennas | repaired | clean at both levels | 014 |
| electrical | Liberty's slew, load and fanout limits | met at both levels | 014 |
| power on the workload | none given | partition 34.5 mW, top 166.8 mW with four partitions | 014 |
| line and branch coverage | 90% | partition 100% and 100%, top 100% and 100% with 3 points excluded for a reason | 014 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 93% and 100%, top 87% and 90% | 012, 014 |

## Status

Closed:
- The specification, the interface and the review table, with every finding
  of both design reviews covered by a named run.
- RTL of both levels and the Python reference model. The RTL is frozen at
  commit `64b2186`, and a later RTL change needs a reason from a report, a
  review or a failing test. Both benches pass every run on the RTL and on
  the final netlists, with coverage and mutants above their bars, and
  coverage is part of CI.
- The partition, built from a clean checkout through its ECO stage to GDS,
  gives SIGNOFF PASS in every check (runs 012 to 014).
- The top, built to GDS with its own clock tree, routing, antenna guards and
  ECO stage, gives SIGNOFF PASS in every check (run 014): setup and hold in
  both modes, DRC and LVS with no waiver, crossings, IR drop, electrical
  limits and the function checks.
- The own checks: the four-state reset check, the scan shift simulation
  through all 4 chains of the partition and all 20 of the top, the floorplan
  and approved-list checks on every netlist, database and GDS, the hold-buffer
  share and skew at the port registers. Each was seen to fail on a bad input
  (`make test-negative test-negative-checks`, 18 cases).

Open:
- Flat timing misses on the top's own paths (-0.188 ns of setup on 35 endpoints and -0.007 ns of hold on 3, run 014). Its port budgets
  count from the mean clock arrival over both levels' registers, 0.15 ns
  later than the top's own, and it reads the partitions as netlists rather
  than timing views. Inside the partitions and between the levels it is met.
  The miss stands in `signoff/pending`.
- Surviving mutants are listed in the verification plan with their reasons.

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
| `doc/` | specification, interface, verification plan, review table |
| `runs/` | run table, run records and layout pictures |

## Building and signing off

Run `make place-beam` or `make place-top` to build a level up to global
placement, and `make finish-beam` or `make finish-top` to take it to GDS.
Every stage saves a database under `build/LEVEL/` and reruns only when the
content of its inputs changes. The partition's routed views, which the top
reads, are written to `build/beam/views/`.

`make signoff` builds both levels from whatever is missing to GDS, ECO stages
included, runs `signoff run` on each level, and then the own checks. Use
`make -j2 signoff SIGNOFF_JOBS=6` on a machine of 15 cores, and add
`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`. From a clean checkout it
took about 2 h 10 min in run 012; runs 013 and 014, with the partition's stages already built, took 1 h 18 min and 1 h 6 min.
