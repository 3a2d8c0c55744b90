Run 038: discarded cut firings, saturated counts, and the top laid out again
===========================================================================

The top was built again from its sources with two mends of the
realignment, and the partition was rebuilt unchanged.

* The join placed each lane by the samples that its framer discarded since
  the slip, which tells the firing only if every firing that the lane
  discards is whole. A lane that discarded a firing its source had cut
  reached its next start with too few, so it was either taken as level with
  the others although it was a firing ahead, or dropped as a firing behind
  and then went on a firing ahead. This held wherever a lane discards: when
  it stops for another lane's slip, after its own slip, and after the join
  drops it. While it discards, a framer now counts the samples of the
  firing that it discards, and a firing start that ends that firing before
  four whole lines is an unsure slip. After its own early start a lane also
  measures the firing that the start may have begun, with one more register
  (``cut_start``).
* With every count saturated the join found no lane behind and went on,
  since its align state tested the go-on before the saturated counts. It
  now never goes on beside a saturated count.

Before and after
----------------

Each case fails on the RTL of run 037 and passes after:

::

  cut_firing (top bench), segment 1: lane 3 loses firing 2's start, lane 1's source cuts firing 2 after 300 samples
      before: BENCH FAIL cut_firing: 10 errors, the first: segment 1 beat 2048 is extra
      after:  BENCH PASS
  lost_cut_1, _100, _300, _511 (make test-slips)
      before: SLIPS ERROR cycle 12571: the join admits lane 1 firing 3 sample 0 beside lane 0 firing 2 sample 0 (ALIGN)
      after:  SLIPS PASS, 12,288 samples admitted, firings 0, 5 and 6
  slip_cut_1, _100, _300, _511: lane 1 cut after 3,700 samples, its next firing after N
      before: SLIPS ERROR cycle 8476: the join admits lane 1 firing 3 sample 0 beside lane 0 firing 2 sample 0 (ALIGN)
      after:  SLIPS PASS, 16,384 samples admitted, firings 0, 1, 5 and 6
  drop_cut_100, _300, _511: lane 2 dropped as a firing behind, its firing 1 cut after N
      before: SLIPS ERROR cycle 12671: the join admits lane 2 firing 3 sample 0 beside lane 0 firing 2 sample 0 (ALIGN)
      after:  SLIPS PASS, 12,288 samples admitted, firings 0, 5 and 6
  unsure_all, unsure_all_stall: every lane takes an unsure slip
      before: SLIPS ERROR cycle 8477: firing start 2 admitted is lane 0 firing 3, expected firing 5
      after:  SLIPS PASS, 16,384 samples admitted, firings 0, 1, 5 and 6

Five new model tests fail on the model of run 037 and pass. ``make
test-slips`` runs 62 cases, all passing but the known miss ``align_slip``,
and catches 7 of 7 negative cases, the new ones being a framer that takes
every start while it discards, one that never measures the firing that its
early start may have begun, and a join that goes on beside saturated counts.
``make test-gating`` passes with the directed cases ``lost_cut``,
``slip_cut`` and ``unsure_all``.

The mend has costs, which the specification now states. Samples sent after
the end of a firing, fewer than four lines of them, make the lanes give up,
since they cannot be told from a firing that lost its start and was cut.
The ``stop_start`` cases had slipped on such a stray sample, so they now slip
on a start on lane 2's last sample of firing 0. Two firings that one lane's
source cuts back to back so that together they hold exactly one firing's
samples look like one firing with an extra start, and that lane goes on a
firing ahead. A first version of the directed case ``slip_cut`` (cuts after
15 lines and one line) was such a pair, and its lanes never drained.

The top bench's default mutant draw moved with the RTL and left four
survivors in the framers' new counting (4, 33, 109 and 92 of the control
draw). The bench gained segments in ``cut_firing`` (the lost-start input with
a cut after 3,700 samples, which the counts still place, and with lane 0 as
the cut lane) and in ``framing`` (a start on lane 2's last sample with a
stray sample on lane 0, a short line on lane 2, three samples ahead of lane
0's first start, and a quiet lane 2 while the others hold starts), which
catch 4, 33 and 109, and also 29, lane 2's queue append, which no run had
reached. Writing them showed the model counting two errors for a firing
start in a short sixteenth line, where the framer table and the RTL count
one; the model now counts one, and no other case changed.

Top layout
----------

The top was built from synthesis with the RTL of commit ``df38a42``
(8,215 synthesized cells, 2,891 flops, 57 clock gates; run 037 had 7,955).
The stages before the ECO gave:

::

  cts: slow setup WNS -0.039 ns TNS -0.059 ns, hold WNS 0.101 ns TNS 0.000 ns
  route_global_repaired: slow setup WNS 0.003 ns TNS 0.000 ns, hold WNS 0.040 ns TNS 0.000 ns
  route: slow setup WNS 0.128 ns TNS 0.000 ns, hold WNS -0.047 ns TNS -0.047 ns

The first ECO ended at +0.130 ns setup and +0.050 ns hold, and sign-off
read:

::

  FAIL  slack        35 of 36 items passed
        fail setup/func/slow_1p08V_125C: -0.051957 ns (at least 0), sc_ready to u_status.stall_count[14]_reg/D;
        2 of 6310 endpoints miss, by 0.07803 ns in all

The data path was the same in both. Sign-off counted the input delay from a
register clocked 4.372 ns after the edge, the ECO from 4.190 ns. The ECO
read the constraints before the routed parasitics, so its port budgets
counted from a reference register chosen on estimated wires, and a fresh
session that read the constraints after them put the path at -0.034 ns. The
top's ECO now reads the constraints again after the parasitics at its start
and after its last extraction (``eco_routed_budgets``). It then read the
path at -0.037 ns, clocked four registers later, and ended at:

::

  eco: 3132 hold buffers in all, 22731 um2, 6.16% of cell area
  eco: slow setup WNS 0.111 ns TNS 0.000 ns, hold WNS 0.057 ns TNS 0.000 ns
  eco: fast setup WNS 2.665 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns
  eco: cell area 369044 um2, 17686 instances
  eco: u_beam0 clock offset -0.002 ns on the routed wires
  eco: u_beam1 clock offset -0.001 ns on the routed wires
  eco: u_beam2 clock offset 0.004 ns on the routed wires
  eco: u_beam3 clock offset 0.017 ns on the routed wires

The same step read the partition's budgets at -0.055 ns of setup where its
sign-off reads +0.060 ns, so the partition keeps its ECO as it was. That
first trial had rewritten the partition's database, and its ECO ran again
on the final script. It gave the netlist, the timing views and the LEF of
the hand-off of run 037 byte for byte, and a GDS equal to it under
``strmcmp``, so the partition's sign-off of run 036 stands.

Sign-off of the final layout
----------------------------

The first run with ``--record`` on the final layout passed every check it
reached but one, and ran the kit's extra DRC decks, flat on the whole top,
for the first time:

::

  ERROR lvs          12 of 13 items passed
        error inside/mltc_beam: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
  extra0 to extra5: Number of DRC errors for maximum rule set: 0 (each), in 2,120 to 7,763 seconds

The partition's finish stage had run again when its ECO came back to its
old database, and wrote the same layout with new dates in the GDS header,
so the file no longer matched the one that the partition's sign-off had
judged. The hand-off copy of run 037 is that file (the same SHA-256 as the
partition's sign-off report), and it was put back. With it, ``lvs`` and
``levels`` passed in a run of their own. The extra decks took over two
hours in all, so the second run leaves them out as a release of over 10,000
cells does (``decks.extra_rules = false`` in the top's configuration), since
all six had passed on this layout.

The second run, on the same layout:

::

  PASS  slack        36 of 36 items passed
  PASS  electrical   19 of 19 items passed
  PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          12 of 12 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF PASS mltc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.105 ns, hold +0.050 ns, 168.42 mW on the workload (goal at most
172.70 mW), IR drop 0.44%, cell area 369,044 um2, 8,215 synthesized cells.
Coverage 756 of 760 lines and 273 of 275 branches. Mutants 26 of 30 (bar
26) and 17 of 20 in control, so the pending list's ``tool:`` row for the
mutants had nothing left under it and was removed.

Own checks of the final layout
------------------------------

::

  flat timing func slow setup: PASS   worst slack 0.060 ns
  flat timing func fast hold: PASS    worst slack 0.050 ns
  flat timing shift slow setup: PASS  worst slack 7.300 ns
  flat timing shift fast hold: PASS   worst slack 0.050 ns
  port skew beam slow: 0.259 ns, top slow: 0.406 ns, flat slow: 0.409 ns (limit 0.500 ns)
  inter-level clock offset slow: 0.004 ns (clk), u_beam0 -0.002 ns, u_beam1 -0.002 ns, u_beam2 0.003 ns, u_beam3 0.016 ns
  hold buffers: 3132 hold buffers of 17679 cells, 6.16% (limit 10.0%)
  scan_shift: PASS mltc_top: 20 chains, 0 failed
  reset_xcheck: beam PASS, top PASS
  check_cells: PASS (netlists, databases and GDS of both levels)
  check_floorplan: PASS (both levels and the final top)
  test-negative: 10 passed, test-negative-checks: 16 passed

The top has 736 more hold buffers than in run 037, and its port skew rose
from 0.354 ns to 0.406 ns, at lane 2's framer pin registers, which the
tree clocks 0.406 ns ahead of the mean. Neither was traced.

Hand-off
--------

``make handoff`` wrote and read back every view of both levels, and the
manifest ties both GDS files to the sign-off reports.
``make handoff-model-check`` and ``make test-handoff-negative``:

::

  top model check slow: PASS, 832 comparisons within the bounds (largest -0.084 ns, scan_out[14])
  top model check fast: PASS, 832 comparisons within the bounds
  FAIL slow input hold of in_valid: model 0.280 ns pessimistic at u_beam3 (4 copies outside the bounds)
  partition model check fast: PASS, 854 comparisons within the bounds
  test-handoff-negative: 15 passed, 0 failed

The partition's model misses at slow as in runs 036 and 037, on the safe
side.

Not run on this layout: ``--release``, one clean ``make signoff``, the power
over the interval, the flat power reading and the strap-end IR drop.
