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

![Routed partition: line-memory macros north and south, logic band between, pins in the south gap](runs/mltc_beam_routed.png)

The picture is the routed partition of run 006, drawn from its GDS by `scripts/gds/picture.py`.

The design is **not signed off**. The figures below come from the runs that
each row names, on commits up to `585866d`, and the run records in `runs/`
give each run's commit. What is closed and what is open is listed under
Status.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C, 5% OCV | partition setup slack +0.130 ns in its sign-off run; top WNS +0.06 ns after global placement | runs 008, 007 |
| hold | met at the fast corner | partition -0.035 ns on 6 of 6,860 endpoints | run 008 |
| throughput | a firing in about 4,100 cycles | 4,096 cycles at both levels | benches, `workload` |
| latency, partition port to port | fixed, at most 42 cycles | 40 cycles for every sample | partition bench |
| partition size | about 18,000 instances | 18,530 cells at R = 14 (18,148 at the first synthesis) | runs 001, 005 |
| top size | about 10,000 instances | 8,202 cells | run 004 |
| rotator stages | 11 to 16 | 14 | run 001 |
| partition utilization | 53% at the start | 52.7% planned, 50.8% placed; the sign-off tool's reading, with macros, is 69.2% | run 002 |
| outline, partition | from the utilization | 1,474.56 x 979.02 um | run 005 |
| outline, die | 1.5 times as wide as tall | 3,442.08 x 2,294.46 um, keep-out 459.36 um | run 003 |
| channels between partitions | at most 25 um | 20 um | run 003 |
| cells off the approved list | none at every level | none in both synthesized netlists and placed databases | `make check-cells` |
| hold buffers | under 10% of cell area | partition 227 buffers, 0.4% of cell area; top not built | run 006 |
| static IR drop | 3% in all, 2% partition, 1% top | partition 0.20% (2.4 mV) at 34.5 mW; top not built | run 008 |
| DRC and LVS | clean, no waiver | partition clean by the kit's decks; top not built | run 008 |
| electrical | Liberty's slew, load and fanout limits | partition: 8 SRAM read-data pins over 64 fF, worst 77.4 fF | run 008 |
| line and branch coverage | 90% | partition 100% and 100%, top 99.5% and 98.6% | `make signoff-function` |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 19 of 20, top 26 of 30 and 17 of 20 | `make signoff-function` |

## Status

Closed:
- The specification, the interface and the review table, with every finding
  of both design reviews covered by a named run.
- RTL of both levels and the Python reference model. Both benches pass every
  run on the RTL, with coverage and mutants above their bars.
- The approved-list script and its check, the floorplans, power grids, scan
  insertion and stitching, and global placement at both levels, with setup
  met after placement.
- The partition's clock tree, routing and GDS, clean by the kit's DRC and
  LVS decks, with every final cell on the approved list. Its final netlist
  is proved equal to the synthesized one and to the RTL, and passes the
  benches from random starts.
- The project's own checks: the four-state reset check, the scan shift
  simulation through every chain, the floorplan and scan targets, each shown
  to fail on a bad input (`make test-negative`).

Open:
- The partition's sign-off run (run 008) misses hold at the fast corner by
  35 ps on six endpoints at the line-memory macros, and the load limit of
  eight SRAM read-data pins. Every other check passes. The misses are listed
  in `signoff/pending` and go to the ECO stage, whose first round fixed hold
  but lost setup.
- The top has no clock tree, routing, GDS or sign-off run yet.
- The flat timing run across both levels is not written yet.
- RTL freeze is not declared, and coverage is not yet part of a frozen
  design's CI.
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
| `scripts/` | Python on OpenDB and plain Python: cells, scan, floorplan checks, simulations |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, verification plan, review table |
| `runs/` | run table, run records and layout pictures |

Run `make place-beam` or `make place-top` to build a level up to global
placement. Every stage saves a database under `build/LEVEL/` and reruns only
when the content of its inputs changes.
