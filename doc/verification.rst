BOTEIN-MLTC verification plan
=============================

The block is verified against a Python reference model written from the
BOTEIN-MLTC specification. The model computes every compounded sample, beat,
tag and status counter bit-exactly. A generator runs the model on stimulus
that it makes itself and writes the stimulus and the expected results to
tests/cases/ as hex files. The two self-checking benches read those files
with ``$readmemh``, drive the design and compare every output with them.

You can remake the cases with ``make cases``. The generator is seeded, so
the files are the same on every run, and they are committed with it.

Benches
-------

Both benches run under Verilator from the repository root, one run for each
``+test=NAME`` entry of the level's design file. A run ends with
``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the reason.
Each bench has a watchdog, and all runs of one bench take less than 40
seconds together.

Partition bench (``mltc_beam_tb``)

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - covers
   * - ``workload``
     - eight firings back to back, no bubbles, changing weights; prints
       ``FIGURE firing_cycles N`` and ``FIGURE latency_cycles N``
     - throughput, latency, every sample against the model
   * - ``bubbles``
     - random gaps on ``in_valid``
     - pipeline valid bits, weight timing
   * - ``zero``
     - zero and near-zero segments, correlation sums with one part zero in
       both signs, then strong aligned echoes
     - zero correlation sum gives phase zero, quarter and half turns
   * - ``extremes``
     - full-scale samples, weights 0 and 4095
     - saturation and rounding
   * - ``reset_store``
     - reset in the store half, then a firing with no start flag, then a
       firing with a partner, and a sample offered in the first cycle after
       the reset
     - stored-lines flag, reset in mid-traffic
   * - ``reset_compound``
     - reset in the compound half
     - reset in mid-traffic
   * - ``frames``
     - a firing whose store half is cut by an early firing start, then a
       firing without a partner, and ``frame_start`` on a later firing with
       a stored partner present
     - partner cleared by a cut store half and by ``frame_start``
   * - ``store_cut``
     - a whole firing, a firing cut right after line index 7, then after
       three bubbles a firing that keeps its partner and stops one sample
       short of its end, then two short firings
     - stored-lines flag at cuts next to its clear and set points, bubbles
       ahead of a firing start
   * - ``interval``
     - three whole firings whose first samples are accepted exactly 22,427
       cycles (195 us) apart, with every input idle and held at zero in
       between; prints ``FIGURE interval_start_ns``,
       ``FIGURE interval_busy_end_ns``, ``FIGURE interval_input_end_ns`` and
       ``FIGURE interval_end_ns``
     - activity of one firing interval for power, restart after the idle
       time, every sample against the model

In ``interval`` the figures are the times of the rising edges at which
firing 2's first sample is accepted, its last output is sampled, its last
sample is accepted and firing 3's first sample is accepted. The store half
of a firing gives no output, so the last sample comes about 2,000 cycles
after the last output. Firing 1 only fills the line memory. The run fails
unless every figure lies between the first and the last.

Every run checks that the latency of each output is the same and at most
42 cycles, and prints ``FIGURE latency_cycles N``.

Top bench (``mltc_top_tb``)

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - covers
   * - ``workload``
     - eight firings, aligned lanes, ``sc_ready`` high; prints
       ``FIGURE firing_cycles N``
     - throughput, every beat against the model
   * - ``stalls``
     - short and long ``sc_ready`` stalls
     - merger bypass and buffer, ``sc_tag`` of buffered beats
   * - ``skew``
     - independent random gaps on each lane, one lane stalled for a while
     - lockstep join, equal tags in every beat
   * - ``framing``
     - short, long and misnumbered lines, samples after a closed firing in
       one lane and an early ``firing_start`` in another, then ``ERROR_b``
       and ``FIRINGS_b`` read over APB. After ``rst_n``, three firings, with
       a ``firing_start`` on the last sample of lane 2's first firing and
       one more sample on lane 0 after it. After another ``rst_n``, two
       firings with a line of 200 samples on lane 2
     - framers and their counts, slips that give up when the traffic ends,
       a stopped lane that counts a sample after its closed firing, and
       samples queued behind a framer that pads
   * - ``start_slips``
     - two segments of six firings back to back. In the first, lane 1's
       firing 2 comes without its ``firing_start``. After ``rst_n``, the
       second has a ``firing_start`` on lane 2 at line 5 of firing 2
     - a lost start (firing 2 dropped) and an extra start (firing 2
       completed with zero samples), and the lanes going on together at
       firing 3 with ``frame_start``
   * - ``cut_firing``
     - four segments of firings back to back, each after ``rst_n``. First,
       four firings, with lane 1's source sending only the first 300
       samples of firing 2 before its firing 3. Second, five firings, with
       lane 3's firing 2 lacking its ``firing_start`` and lane 1's source
       cutting firing 2 after 300 samples. Third, four firings, as the
       second with lane 1's firing 2 cut after 3,700 samples. Fourth, as the
       second with lane 0 cutting firing 2
     - unsure slips: in the first, firing 2 completed with zero samples and
       the lanes giving up; in the second and fourth, the cut lane's firing
       3 start ending the firing that it discards and the lanes giving up.
       In the third, the cut lane's count is 396 short and the lanes go on
       at firing 3. No later beat joins two firings
   * - ``slip_reset``
     - the stimulus of the second segment of ``start_slips``, cut by
       ``rst_n`` while the join completes firing 2 with zero samples, then
       two whole firings
     - the realignment state cleared by ``rst_n``
   * - ``reverse``
     - a reversed sweep, the first firing after reset, and weight rewrites
       over APB during traffic
     - weight addressing by the new line's tag
   * - ``reset_clk``
     - ``rst_n`` in mid-traffic and during an APB weight write, then an
       access in the first cycle after the reset, a short ``rst_n`` pulse
       during an APB access, and one release of ``rst_n`` with
       ``test_mode`` low and one with it high
     - resynchronization, ``apb_pslverr``, no hang, reset synchronizer
       bypass
   * - ``reset_apb``
     - ``presetn`` alone during traffic and during a weight write
     - ``clk`` domain unaffected, weights intact
   * - ``interval``
     - three whole firings whose first samples are accepted exactly 22,427
       cycles (195 us) apart, with the lanes idle and held at zero in
       between, ``sc_ready`` high and the APB idle; prints
       ``FIGURE interval_start_ns``, ``FIGURE interval_input_end_ns``,
       ``FIGURE interval_busy_end_ns``, ``FIGURE interval_idle_start_ns``
       and ``FIGURE interval_end_ns``
     - activity of one firing interval for power, restart after the idle
       time, every beat against the model

In ``reset_clk`` the bench counts the cycles from the release of ``rst_n``
until every ``bf_ready`` is high, once with ``test_mode`` low and once with
it high. The count must be exactly two cycles shorter in test mode, since
the bypass skips both synchronizer flops.

In ``interval`` each figure is the time of a rising edge of ``clk``.
Firing 1 only fills the line memories, and firing 2 is measured.

.. list-table::
   :header-rows: 1

   * - figure
     - edge
   * - ``interval_start_ns``
     - the last of the four lanes accepts firing 2's first sample
   * - ``interval_input_end_ns``
     - firing 2's last sample is accepted
   * - ``interval_busy_end_ns``
     - firing 2's last beat is taken at the output
   * - ``interval_idle_start_ns``
     - the later of the two above
   * - ``interval_end_ns``
     - the last of the four lanes accepts firing 3's first sample

The merger can still release beats after the last sample while ``sc_ready``
is low, so the idle part of the interval starts at
``interval_idle_start_ns``. With ``sc_ready`` high, as in this run, the last
beat comes about 2,000 cycles before the last sample, as at the partition.

.. list-table::
   :header-rows: 1

   * - figure
     - both tops, RTL and netlists
   * - ``interval_start_ns``
     - 251,083.956
   * - ``interval_input_end_ns``
     - 286,694.076
   * - ``interval_busy_end_ns``
     - 269,293.380
   * - ``interval_idle_start_ns``
     - 286,694.076
   * - ``interval_end_ns``
     - 446,109.148

Both tops give these figures on the RTL and, under
``signoff run CONFIG --only gatesim``, on their synthesized and final
netlists from every start. The interval is 22,427 cycles of 8.696 ns,
because the bench's 1 ps resolution rounds each half period of ``clk`` up
to 4.348 ns.

The run checks the spacing and the order of the figures. Each check has a
negative case in tests/cases/top_negative/, and
``make test-bench-negative-top`` builds the bench with Verilator outside the
sign-off command, runs ``interval`` as written and then each case, which
must fail with its message.

.. list-table::
   :header-rows: 1

   * - check
     - message after ``BENCH FAIL NAME:``
     - negative case
   * - every firing starts exactly the interval after the previous one
     - ``firing N starts M cycles after firing N-1, expected I``
     - ``interval_late``, firings of 300 samples asked for 200 cycles apart
   * - three firings, and a beat of firing 2
     - ``no third firing or no beat of firing 2, so no interval figures``
     - ``interval_short``, two firings of 300 samples
   * - both ends of firing 2 after the start, the idle start before the end
     - ``interval figures out of order:`` and the five figures
     - ``interval_overlap``, firings 2 and 3 cut to 300 samples and started
       4,100 cycles apart, so that the framer pads firing 2 only after
       firing 3 has started

Case files
----------

Every value is one hexadecimal word a line, most significant digit first.
Each file opens with a comment line that names the generator, which
``$readmemh`` skips.

Partition cases, in tests/cases/beam/NAME/ for each run NAME:

.. list-table::
   :header-rows: 1

   * - file
     - line format
     - content
   * - ``in.hex``
     - 10 digits, {2'b0, tag[5:0], data[31:0]}
     - every input sample in the order of acceptance
   * - ``wt.hex``
     - 6 digits, {w_new, w_stored}
     - the pair of every zone, both halves, in order
   * - ``out.hex``
     - 10 digits, {2'b0, tag[5:0], data[31:0]}
     - every expected output in order
   * - ``meta.hex``
     - 8 digits
     - [0] inputs, [1] zones, [2] outputs, [3] input index at which reset is
       asserted (before that input is offered) or FFFFFFFF, [4] zone index
       and [5] output index at which the segment after the reset starts,
       [6] rotator stage count R, [7] percentage of idle cycles on
       ``in_valid``, [8] idle cycles ahead of every firing start except at
       input 0 (at most 16), and in the ``interval`` case only, [9] the
       cycles from one accepted firing start to the next. Fields [3] to [5]
       are FFFFFFFF in a run with no reset.

The idle cycles of field [8] carry a tag with both start flags low, so a
partition that took them as samples would see a sample inside a firing. On
the other idle cycles the tag is random, except in ``interval``.

The cases in tests/cases/beam_negative/ give firings too long for their
interval. ``make test-bench-negative-beam`` runs the bench on them and
passes only when each run fails with the expected reason.

At a reset the bench stops feeding, checks that the outputs seen so far are
the first ones of ``out.hex``, drops those still in flight, asserts ``rst_n``
for a few cycles, and then feeds from input index [3], taking zones from [4]
and expecting outputs from [5].

Top cases, in tests/cases/top/NAME/:

.. list-table::
   :header-rows: 1

   * - file
     - line format
     - content
   * - ``weights.hex``
     - 8 digits
     - the 256 table words, written over APB before traffic
   * - ``segS_laneB.hex``
     - 10 digits, {2'b0, tag[5:0], data[31:0]}
     - samples offered on lane B in segment S (S from 0)
   * - ``segS_beats.hex``
     - 34 digits, {2'b0, tag[5:0], data[127:0]}
     - expected beats of segment S in order
   * - ``segS_status.hex``
     - 8 digits
     - expected ``ERROR_0`` to ``ERROR_3`` then ``FIRINGS_0`` to
       ``FIRINGS_3`` at the end of segment S
   * - ``writes.hex``
     - 24 digits, {lane-0 sample index, k, data}, 8 digits each
     - weight rewrites in segment 0, each issued when lane 0 has offered
       that sample; the bench fills its array with all ones first and stops
       at the first entry left so
   * - ``meta.hex``
     - 8 digits
     - [0] segments; then for each segment S, at [1+4S] the lane-0 sample
       index at which ``rst_n`` is asserted to end the segment (FFFFFFFF for
       none), at [2+4S] the number of beats, at [3+4S] the cycles from one
       accepted firing start to the next (0 for firings back to back), and
       [4+4S] reserved

Between segments the bench asserts ``rst_n``, keeps every ``bf_valid`` low
for at least 100 cycles after the reset, and starts the next segment. Weight
rewrites only touch words that no firing in flight uses, so the expected
beats do not depend on when a write lands.

Coverage
--------

The partition's runs reach every line and branch of its RTL, with no
exclusion. The top's bypass of the reset synchronizers is reached only by the
test-mode release in ``reset_clk``. Two points of the top cannot be reached
from its ports in a run of reasonable length, and are excluded in the top's
sign-off configuration with this reason.

.. list-table::
   :header-rows: 1

   * - place
     - point
     - reason
   * - ``mltc_status``
     - saturation of an error count at 0xFFFF
     - A lane makes at most three errors per 256-sample line, so saturation
       is more than five million cycles of faulty traffic away.

Two points of the top are reached by no run of the top bench (run 038).
A short last line padded up to the end of its firing needs a short line 15
followed by a sample of another line. The join draining with every FIFO
still valid needs a slip during an output stall, which ``make test-slips``
reaches.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - excluded points
   * - partition
     - 261 of 261
     - 71 of 71
     - none
   * - top
     - 756 of 760
     - 273 of 275
     - 2 in ``mltc_status``

Before the test-mode release and the exclusions the top reached 643 of 646
lines (99.5%) and 225 of 228 branches (98.7%). Release 1.1's top with
``OUTPUT_STATUS`` reached 662 of 662 lines and 236 of 236 branches. The
clock gates of release 2.0 add lines and remove branches, because a
register behind its own gate loads at every edge that the gate passes, and
its load condition has moved from an ``if`` into the gate's enable.

Surviving mutants
-----------------

The figures below come from
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``
on the current benches, with the default draw at both levels and a second
draw (``--seed 2``) at the partition.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - all modules
     - control logic
   * - partition
     - default
     - 27 of 30
     - 20 of 20
   * - partition
     - ``--seed 2``
     - 28 of 30
     - 17 of 20
   * - top
     - default
     - 26 of 30
     - 17 of 20

Before the root clock gate ``u_gate_core`` the partition's draws caught
29 of 30 (20 of 20 in control logic) and 29 of 30 (19 of 20). Every
mutant drawn in the gate's enable survives, for the reasons in the table
below. The mutants in the segment flags that now load only behind a valid
sample were caught or proved equivalent.

Before ``store_cut`` the partition's default draw caught 19 of 20 in
control logic. The run catches the stored-lines flag's accept stuck at 1 in
the clear (default draw) and the firing start ignored in the set (second
draw). The firing start inverted in the clear, which survives at the top,
fails ``frames`` at the partition. Because no partition draw picks it, that
was shown on a mutated copy of the sequencer built outside the sign-off
command.

The mutants below survive and have no test, for the reason given.

.. list-table::
   :header-rows: 1

   * - level, draw
     - place
     - mutant
     - reason
   * - partition, default
     - ``mltc_beam_weight_capture``, gain sum
     - bit 0 of the constant term inverted
     - Equivalent. No 12-bit weight w has (w * 39797) mod 16384 = 16383, so
       adding one never changes w_sc. All 4,096 weights were enumerated.
   * - partition, default
     - ``mltc_beam_sequencer``, port A
     - read enable stuck at the accept signal
     - The extra reads change the phase only of firings with no partner,
       whose stored sample is masked to zero.
   * - partition, both draws
     - ``mltc_beam``, ``u_gate_core`` enable
     - ``wt_valid`` stuck at 0
     - A pair acts only while back stage 5 holds a sample, which
       ``core_busy`` already covers, so the term never opens the gate in a
       cycle in which a register would change. The specification keeps it
       in the enable.
   * - partition, default
     - ``mltc_beam``, ``core_busy``
     - ``!in_ready`` stuck at 1
     - Power only. The gate never closes, and no output changes, because
       every register holds while the gate would be closed. The prover ran
       out of time on the whole partition.
   * - partition, ``--seed 2``
     - ``mltc_beam``, ``core_busy``
     - front valid stuck at 1
     - Power only, as above.
   * - partition, ``--seed 2``
     - ``mltc_beam``, ``core_busy``
     - back valid stuck at 0
     - No run has a cycle in which the back line alone holds the gate
       open, so the gate passes the same edges as without the mutant (see
       Root clock gate below).
   * - partition, ``--seed 2``
     - ``mltc_beam_delay_line``, stage 15
     - valid bit not reset
     - The valid flops are clocked every cycle and clear at the first edge
       of the reset, which the top's synchronizer always spans.
   * - partition, ``--seed 2``
     - ``mltc_beam``, zone start
     - valid of stage 15 stuck at 1
     - Shows only for a compound zone cut to about nine samples by an early
       firing start with a bubble after its first sample. The top never
       sends such a zone, and the partition relies on whole firings.
   * - top, default
     - ``u_beam0``, gain sum
     - bit 3 of the low partial product inverted
     - Equivalent. Adding or removing 8 below bit 14 changes w_sc for none
       of the 4,096 weights, which were enumerated.
   * - top, default
     - ``mltc_top``, weight table enable
     - ``table_enable`` not reset
     - Equivalent at the ports. The weight table's gate is then closed while
       ``rst_n`` is asserted, where every register of its group resets
       without a clock. Every run of the top bench passes on a copy with
       that reset removed. The proof did not finish within its time.
   * - top, default
     - ``u_beam3``, ``u_gate_core`` enable
     - ``in_valid || wt_valid`` stuck at 1
     - Power only, as for the partition's ``core_busy`` terms above.
   * - top, default (control)
     - lane 3's framer, mark of its own early start
     - the firing start stuck at 1 where the mark is cleared
     - A miss of the bench. The mark then clears at the first sample that
       lane 3 discards after its own early start, which shows only when
       lane 3's next firing after that start is cut in its first four lines.
       No run of the top bench has one. ``make test-slips`` catches the
       same fault on lane 1 (``framer_cut_start_cleared``).
   * - top, default (control)
     - lane 2's framer, push under ``discard``
     - the discard branch's constant inverted
     - Not observable. A lane that the join stops after another lane's slip
       can push one more sample, but the lane that slipped pushes none, so
       the drain stops before that sample and the FIFOs are emptied. A drop
       and the resynchronization empty the FIFO in the same cycle.
   * - top, default
     - ``u_beam0`` sequencer, stored-lines flag
     - firing start inverted in the clear
     - Not observable at the top. The flag then differs only after a store
       half cut short, and the framers deliver whole firings. The
       partition's ``frames`` run catches it.
   * - top, default
     - ``u_clk_alive`` reset synchronizer
     - first stage stuck at 1
     - Not observable under the specification. The copy of ``rst_n`` in the
       ``pclk`` domain then releases one ``pclk`` edge early, which only
       moves the point after the reset from which ``clk`` domain accesses
       stop failing. The specification leaves that point open, and the
       real loss is metastability margin, which no simulation shows.

Draws on the RTL before its weighting, vectoring and flag paths were
shortened also left two equivalent partition mutants. With bit 15 of every
arctangent step inverted, the 14 steps add 14 times 32,768, which is zero
modulo 65,536. With the port A read enable stuck at 1, the extra reads
matter only without a partner, where the stored sample is masked to zero.

The top's default draw of release 1.1 also left bit 20 of x in
``u_beam1``'s vectoring CORDIC stuck at 0 in the subtraction. It is
equivalent, because a correlation sum has a magnitude of at most
16 * 2 * 128 * 128 = 2^19, so x stays below 1.6468 * 2^19, about 863,400.
The clock gates of release 2.0 added expressions to the top, and the draw
now takes ``table_take`` in its place.

The top was run with the default draw only. A second draw there has not
been run.

Root clock gate
---------------

The partition bench reaches only some terms of ``core_enable`` on their
own. A counter bound into the partition, built from the sign-off bench
outside the sign-off command, counted the cycles in which each term alone
was high in the nine runs:

.. list-table::
   :header-rows: 1

   * - term
     - cycles alone
     - runs
   * - ``in_valid``
     - 1 to 3 a run
     - all
   * - ``!in_ready``
     - 3 to 5 a run
     - all
   * - front valid
     - 6 to 2,364 a run
     - all
   * - ``out_valid``
     - 1
     - ``store_cut``
   * - ``wt_valid``, back valid, vectoring busy, weight capture busy,
       weighting valid
     - 0
     - none

No run leaves a sample in the back line while the front line, the
vectoring CORDIC, the weighting and the output register are all idle, so
the deeper terms always overlap. With back valid removed from
``core_busy`` the gate passed exactly the same number of edges in every
run, and every run passed. A term of the last row could be removed in the
same way without failing a run, so the bench does not show a gate that
closes early behind port B. Reaching these terms needs a pause in the
input after a short burst of compound samples. The partition bench is fixed
for this release, so no such run has been added.

In ``interval`` the gate passed 12,348 of 49,029 edges, and in the other
runs all but 33 to 55 edges, since they keep the partition busy.

Top clock gates
---------------

The benches check the top's clock gates through the function alone. Every
run starts from reset, so each gate must open for its group after a reset,
and ``reset_clk`` and ``reset_apb`` give the register port's handshake and
the join's resynchronization a reset in mid-traffic and an access in the
first cycle after it. Two changes to the enables were tried on a modified
copy outside the sign-off command:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - framer gates enabled by ``bf_valid`` alone
     - all nine runs fail on their watchdog, with no beat out
   * - the count of compound samples in flight left out of
       ``data_enable``
     - every run passes

The count is therefore not exercised by the benches. In every run, more
samples or a weight pair in the table's 24-cycle pipeline keep
``data_enable`` high until the last beat of the compound half has arrived.
Without the count, a pause of the lanes right after line index 7 would let
the gates of ``u_from_beam`` and the merger close before the partitions
return the last beats, which come 42 cycles after admission. The
gated-against-ungated comparison must cover that case.

Sign-off
--------

``signoff run`` checks the benches on the RTL and on the netlists, their
coverage and the mutants they catch, at both levels. The project's own
scripts add a scan shift simulation through every chain of the final
netlists and a short four-state simulation in Icarus in which no control
output is unknown after reset.

The layout's own checks include a strict antenna check of each level's GDS
(``make check-antenna-strict``). It runs a copy of the kit's antenna deck,
written at run time, in which no net counts as protected by a diode and
each layer's metal counts only where the net, as joined up to that layer,
reaches no diode, so that a driver or diode protects only the metal that
joins it. It reads the gates and metal inside the SRAMs, which the router's
check does not see. A marker whose cumulative ratio is at most 220 against
the limit of 200 stands and is listed, since the deck measures drawn shapes;
any other marker, a marker whose ratio cannot be read, a report without the
deck's metal categories, a failed run or a run past its time fails it.
``make test-antenna-strict`` (in CI) shows it failing on an inverter whose
input takes 120 um2 of Metal2 and passing on the same wire with a diode
joined on Metal1. On the partition routed without the diodes beside the
SRAM pins it found 22 markers above 220 (worst 266.3 at Metal3), and none
on the partition of run 039.

Output status change
--------------------

Release 1.1 added ``OUTPUT_STATUS`` as a patch series over the frozen
sources, and the sources now contain it. The top bench has the run
``output_status`` and reads the register at the end of every other run. In
``interval`` it also reads the register once firing 3 has drained and
compares it with the model's value, which the case generator writes to
tests/cases/top/interval/output_status.hex.
``make test-bench-negative-top`` runs ``interval`` and then runs it again on a copy of the case with that value changed, where it
must fail with ``OUTPUT_STATUS after the measured interval reads R, the
model gives M``. The bench predicts the stall count from
``sc_valid`` and ``sc_ready`` at the ports. It predicts the wait count from
the cycles in which ``bf_ready`` is low, which equal the wait cycles two
cycles earlier while all four lanes offer in step, and checks single stalls
against the interface's formula. The run covers traffic with ``sc_ready``
high, stalls of 1, 30, 100, 200, 300 and 65,600 cycles, saturation of both
fields, the unused addresses 0x034 to 0x03C and addresses one bit away from
0x030, a clear in the last cycle of a stall and one during a wait, ``rst_n``
alone in mid-traffic, ``presetn`` alone during a stall, and an access in the
first cycle after each reset. The new run fails on the RTL of release 1.0,
where the register reads zero.

On release 1.1's patched top the bench passed all nine runs, with 100% of lines and branches, and 26 of 30
mutants (18 of 20 in control logic) are caught, every one that landed in the
new logic among them. The wait count is exact only while the lanes offer in
step. In the ``framing`` run it is checked only while no stall has been
counted, and the case of a lane held back rests on the lane that waited
least. Both clear collisions assume that reads and writes are served the
same number of ``clk`` cycles after their setup phase, which the run measures
once.

Clock gates against an ungated copy
-----------------------------------

Every clock gate of the design is an instance of the wrapper ``clock_gate``,
and a gate must never change what the ports show. ``make test-gating``
checks this at both levels. It simulates the design as written together
with a copy of the same level in which the wrapper passes the clock
(``gated_clk = clk``), drives both with the same inputs and compares their
outputs in every cycle. At the first edge with a difference the run prints
a line for each port that differs and stops half a cycle later::

    GATING FAIL clk cycle 2094 (18205.076 ns): out_data gated 00ea0537, ungated fc020362

The cycle is counted from the start of the run at the rising edges of the
port's clock. A run that passes ends with a line such as
``GATING PASS mltc_top: 40129 clk and 13959 pclk cycles, no difference``.

How the copy is made
   ``scripts/sim/gating_copy.py`` reads the level's file list from its
   design file, appends ``_ungated`` to the name of every module and replaces
   the body of ``clock_gate_ungated`` by the assignment. A module in
   ``tests/gating/`` is attached to ``mltc_beam`` or ``mltc_top`` with
   ``bind``, so the locked benches stay as they are. It instantiates the
   copy on the design's input ports and compares the outputs listed below.
   The design itself is built from the unchanged sources.

Compared outputs

.. list-table::
   :header-rows: 1

   * - level
     - outputs
     - compared at
   * - ``mltc_beam``
     - ``in_ready``, ``out_valid``, ``scan_out``
     - every rising edge of ``clk``
   * - ``mltc_beam``
     - ``out_data``, ``out_tag``
     - every rising edge of ``clk`` with ``out_valid`` high
   * - ``mltc_top``
     - ``bf_ready``, ``sc_valid``, ``sc_data``, ``sc_tag``, ``scan_out``
     - every rising edge of ``clk``
   * - ``mltc_top``
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - every rising edge of ``pclk``

The partition's ``out_data`` and ``out_tag`` are compared only with
``out_valid``, because its pipeline data registers load whatever reaches
them once their clock runs: idle inputs, and store-half samples that give
no output. In the copy ``out_tag`` therefore differs in cycle 42 of every
partition run (cycle 44 in ``interval``), although no output sample is
affected. You can see this by adding ``+gating_every_cycle`` to a run. At
the top every output matches in every cycle.

Gates that stay in the copy
   Some gates serve as load enables: their registers have no hold of their
   own and keep a value only because the clock stops. Opening them changes
   the function, so they close as in the design in the copy as well. They
   are listed in ``tests/gating/load_enable_gates.txt`` as
   ``module:instance``, and the target fails if one of them is no longer
   found.

.. list-table::
   :header-rows: 1

   * - module
     - gate
     - held value
   * - ``mltc_beam_correlator``
     - ``u_gate_sum``
     - correlation sum of a segment
   * - ``mltc_beam_weight_capture``
     - ``u_gate_hold``, ``u_gate_active``
     - held and active weight pair
   * - ``mltc_beam_vectoring``
     - ``u_gate``
     - CORDIC state between iterations
   * - ``mltc_beam_phase_select``
     - ``u_gate``
     - phase of the current segment
   * - ``sram_1p_512x64``
     - ``u_capture_gate``
     - merger read data while the output is stalled
   * - ``mltc_framer``, ``mltc_lane_fifo``
     - ``u_gate_slot``, ``u_gate_entry``
     - queued samples and FIFO entries
   * - ``mltc_merger``, ``mltc_weight_table``
     - ``u_gate_tag``, ``u_gate_pair``
     - tag slots and weight pairs
   * - ``mltc_output_stage``
     - ``u_gate_data``, ``u_gate_skid``
     - output and skid registers
   * - ``mltc_register_port``, ``mltc_apb_slave``
     - ``u_gate_access``, ``u_gate_read_data``, ``u_gate_hold``
     - access data and read data
   * - ``mltc_status``
     - ``u_gate_errors``, ``u_gate_firings``, ``u_gate_output_status``
     - status counters

Of the 72 gates in a partition, 67 pass the clock in the copy, ``u_gate_core``
among them. At the top the framer gates, the eight gates of the datapath
and the weight table and every partition gate but the load enables pass
it.

Stimulus
   Every run that the design files list is simulated: the nine runs of
   ``mltc_beam_tb`` and the twelve of ``mltc_top_tb``. A run passes only if
   the bench also ends with ``BENCH PASS``, so that its whole stimulus was
   applied. Two small directed benches in ``tests/gating/`` add the cases
   that the locked benches lack. They check nothing against the model and
   end with ``DIRECTED DONE NAME``.

.. list-table::
   :header-rows: 1

   * - level
     - case
     - stimulus
   * - ``mltc_beam``
     - ``pause_after_compound``
     - three firings with 300 idle cycles after line 7, eight idle cycles
       after reset
   * - ``mltc_beam``
     - ``bursts``
     - three firings whose compound half comes in bursts of 1 to 20
       samples with 1 to 60 idle cycles between them
   * - ``mltc_top``
     - ``pause_after_compound``
     - three firings, all lanes idle for 300 cycles after line 7
   * - ``mltc_top``
     - ``bursts``
     - two firings whose compound half comes in bursts of 1 to 12 samples
       with 1 to 80 idle cycles between them, alike on every lane
   * - ``mltc_top``
     - ``ready_toggles``
     - two firings as in ``bursts`` with ``sc_ready`` high in one cycle of
       four, drawn at random
   * - ``mltc_top``
     - ``lane_ends_early``
     - lane 2 stops after line 9 of firing 2 while the others send all 16
       lines, then all lanes start firing 3
   * - ``mltc_top``
     - ``apb_after_rst_n``
     - ``rst_n`` in mid-firing, then a weight read, a weight write and a
       ``FIRINGS_0`` read from the first ``pclk`` cycle after its release
   * - ``mltc_top``
     - ``apb_after_presetn``
     - ``presetn`` in mid-firing, then a weight read, a weight write and an
       ``ID`` read from the first ``pclk`` cycle after its release
   * - ``mltc_top``
     - ``slip_in_stall``
     - four firings with ``sc_ready`` high in one cycle of four, lane 1's
       firing 2 without its ``firing_start``, so the join drains full FIFOs
       after the slip
   * - ``mltc_top``
     - ``slip_gives_up``
     - lane 0's firing 2 cut after line 9 and followed at once by firing 3,
       so the lanes never agree and give up when the traffic ends, then 100
       idle cycles and two whole firings
   * - ``mltc_top``
     - ``unsure_slip``
     - lane 1's firing 2 cut after line 0 and its firing 3 held back 3,000
       cycles, so that its early start is an unsure slip and the lanes give
       up, then 100 idle cycles and two whole firings
   * - ``mltc_top``
     - ``start_at_stop``
     - a ``firing_start`` on the last sample of lane 2's firing 1, so that
       the other lanes' firing 2 start is in the pin register as the lanes
       stop, then two firings
   * - ``mltc_top``
     - ``lost_cut``
     - lane 3's firing 2 without its ``firing_start`` and lane 1's firing 2
       cut after two lines, then two firings back to back, 100 idle cycles
       and two whole firings
   * - ``mltc_top``
     - ``slip_cut``
     - lane 1's firing 2 cut after 15 lines and its firing 3 after two,
       back to back, then a whole firing, 100 idle cycles and two whole
       firings
   * - ``mltc_top``
     - ``unsure_all``
     - firings 2 and 3 of one line on every lane, then two whole firings,
       100 idle cycles and two whole firings
   * - ``mltc_top``
     - ``rst_n_at_table_write``
     - weight writes in mid-firing until one waits at the table behind a
       broadcast read, ``rst_n`` 0.5 ns before the edge that ends that
       cycle, the table read back, then two more firings
   * - ``mltc_top``
     - ``rst_n_at_firing_done``
     - two firings, ``rst_n`` 1 ns after the edge at which the framers
       close firing 0, every ``FIRINGS_b`` read after the release, then two
       more firings and every ``FIRINGS_b`` read again

Every top case loads 128 weight words first and reads the status registers
at the end. A copy without the realignment term of the datapath enable gives
the same outputs in ``slip_gives_up``, because the join's ``admit_valid`` and
the lanes' terms keep the datapath clocked through the slip. The term stays
as a guard, and no negative case covers it.

``rst_n_at_table_write`` reads all 256 weight words before the traffic and
after the reset. It ends with ``DIRECTED FAIL`` if a word other than the
interrupted write's has changed, or if that word holds neither its old nor
its new value. The weight table's macro wrapper ends any simulation with
``$fatal`` when the macro's enables or address change while it is selected
and its clock is low, which a reset between edges would cause.

``rst_n_at_firing_done`` drops ``rst_n`` in the cycle in which every
framer's ``firing_done`` pulse opens the gate of its firing count. It ends
with ``DIRECTED FAIL`` unless every ``FIRINGS_b`` reads 0 after the release
and 2 after the two firings that follow, as the register table of the
interface gives. A framer that keeps its pulse through the reset counts a
firing at the first edge after the release, in the gated and the ungated
copy alike, so only this case's own check sees it.

Negative cases
   Each file in ``tests/cases/gating/`` describes a mutation of the design side
   only: the level, the run that must catch it, the source file, an exact
   text to find with its number of occurrences (``count``, one if not
   given), its replacement and a regular expression that the ``GATING FAIL``
   line must match. The target passes only if every mutated design fails
   with such a line at its first failing edge. A case with ``copies: both``
   mutates the ungated copy too, names a directed case, and must fail with
   that case's own ``DIRECTED FAIL`` line, for a fault that both copies
   share. A find text that does not
   occur exactly as often as stated fails the whole target, so a case cannot
   pass by missing its gate. To move a case to another gate, you edit its
   file: point ``file`` at the new source, paste the new gate's lines into
   the find block and the faulty version into the replace block, and adjust
   ``run`` and ``expect`` if another run or port shows the fault.

.. list-table::
   :header-rows: 1

   * - case
     - mutation
     - run
     - first difference
   * - ``early_close``
     - the second weighting stage's gate closes one cycle before the last
       sample of a burst
     - ``workload``
     - ``out_data`` at cycle 2094
   * - ``missing_idle_term``
     - the vectoring gate loses its ``busy`` term
     - ``workload``
     - ``out_data`` at cycle 4159
   * - ``ready_after_reset``
     - ``u_gate_core`` without ``in_ready`` low after reset
     - ``pause_after_compound`` (partition)
     - ``in_ready`` at cycle 6
   * - ``core_closes_early``
     - ``u_gate_core`` without ``out_valid``, so it closes one edge before
       the output register clears
     - ``bursts`` (partition)
     - ``out_valid`` at cycle 118
   * - ``core_back_line``
     - ``u_gate_core`` without the samples between port B and the weighting
     - ``bursts`` (partition)
     - ``out_valid`` at cycle 112
   * - ``handshake_gate``
     - the register port's handshake state behind a gate on the
       synchronized request
     - ``reset_apb``
     - ``apb_pready`` at ``pclk`` cycle 25
   * - ``merger_missing_term``
     - the merger's capture gates lose the term of a capture register taken
       in the same cycle
     - ``stalls``
     - ``sc_data`` at cycle 6546
   * - ``in_flight``
     - the datapath enable without the count of compound samples in flight
     - ``bursts`` (top)
     - ``sc_tag`` at cycle 3111
   * - ``datapath_closes_early``
     - the datapath enable without ``sc_valid``, so the output stage's gate
       closes while the last beat waits for ``sc_ready``
     - ``ready_toggles``
     - ``sc_valid`` at cycle 3152
   * - ``framer_valid_only``
     - the framer's pin register behind a gate on ``bf_valid`` alone
     - ``skew``
     - ``bf_ready`` at cycle 6454
   * - ``resync_on_datapath``
     - the join's resynchronization state and idle count on the datapath's
       gated clock
     - ``workload``
     - ``sc_tag`` at cycle 6494
   * - ``firing_done_kept_in_reset``
     - the framer's ``firing_done`` without its reset value, in both copies
     - ``rst_n_at_firing_done``
     - ``DIRECTED FAIL FIRINGS_0 reads 00000001 after rst_n``

Run time
   The target builds 16 benches with Verilator (``-j 4``), one locked and
   one directed bench a level and one for each negative case, and then runs
   50 simulations, four at a time. On 4 threads the whole target took
   about 9 minutes beside two layout runs (run 039). A simulation that runs longer than
   300 seconds, a build longer than 900 seconds, a missing model or tool, a
   crash or a run without a verdict fails the target.

Results on the current RTL
   With every gate open, the top differs at ``apb_prdata`` in the first read
   of every run, which is how the top's load-enable gates in the table
   were found. With them kept, all 21 runs of the two benches and all
   17 directed cases give the same outputs in every compared cycle (run
   039).

   Four faults are caught only by the directed cases: ``u_gate_core``
   without its back-line term or without ``out_valid``, the datapath enable
   without ``in_flight`` and the datapath enable without ``sc_valid``. No
   locked run leaves a burst of compound samples alone in the pipelines, or
   stalls the output on the last beat of such a burst. ``ready_after_reset``
   passes all nine partition runs, because the bench offers a sample in the
   first cycle after reset and so opens the gate itself.

Slips at the top
----------------

``make test-slips`` checks the realignment after a slip with a bench of its
own, ``mltc_top_slips_tb`` in ``tests/slips/``. The bench drives the four
lanes of ``mltc_top`` from case files and gives every sample its firing
number and its index in the firing as data (``bf_data`` is firing times
65,536 plus index). A sample that the join admits beside another lane's
firing or index is therefore seen at the join itself, before the
partitions mix it into a beat. The bench checks nothing against the model.

.. list-table::
   :header-rows: 1

   * - check
     - when
   * - the four lanes give the same firing and index
     - every sample that the join admits from the FIFOs
   * - ``firing_start`` is set at the first sample of every 4,096, and only
       there
     - every admitted sample, zero samples included
   * - ``firing_start`` is set at the first beat of every 2,048, and only
       there
     - every beat taken at the output
   * - ``frame_start`` is set at a firing start exactly when it is the first
       since reset, a slip or a resynchronization
     - every admitted firing start
   * - lane 0's firing number at each admitted firing start, and their
       count, are those that the case lists
     - every admitted firing start, in cases that list them
   * - ``bf_ready`` is high on every lane, every FIFO is empty, the join
       admitted whole firings and at least one sample
     - 3,000 quiet cycles and then 20,000 more after the last sample

The first 20 errors are printed as ``SLIPS ERROR cycle N: ...``, and the run
ends with exactly one verdict line, ``SLIPS PASS NAME: ...`` or ``SLIPS FAIL
NAME: N errors``. A missing case file, or traffic that has not ended after
250,000 cycles, also ends the run with ``SLIPS FAIL``.

Cases
   ``scripts/sim/slips_cases.py`` writes the cases at every run into
   build/tests/slips/cases/NAME/, and none is committed. Each lane file holds
   one 40-bit word a line. Bits 39:38 give the kind (0 a sample, 1 idle
   cycles, 2 the end, 3 a schedule cycle), bits 37:32 the tag and bits 31:0
   the data, the number of idle cycles or the cycle. A lane offers no
   sample after a schedule word until that cycle has come, counted from the
   first driven cycle, so a lane that the top held back sends its next
   firing at once. Each word of ``stalls.hex`` holds the cycle in which
   ``sc_ready`` falls in bits 63:32, counted in the same way, and the
   number of cycles that it stays low in bits 31:0. ``firings.hex`` holds
   the number of firing starts that the join must admit, or ffffffff where
   the case does not check them, and then lane 0's firing number at each.
   Every case starts with a ``frame_start``.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
   * - ``plain``
     - four firings, in step on all lanes
   * - ``extra_start``
     - four firings, with a ``firing_start`` on lane 2 at line 5 of firing 1
   * - ``extra_start_paused``
     - as ``extra_start``, with 3,000 idle cycles after every firing
   * - ``missing_start``
     - four firings, with lane 1's firing 1 lacking its ``firing_start``
   * - ``missing_start_paused``
     - as ``missing_start``, with 3,000 idle cycles after every firing
   * - ``padding_slip``
     - as ``extra_start``, and 100 samples later lane 3 receives a start, one
       sample and another start while the join pads
   * - ``saturated_count``
     - seven firings, with lane 1 losing the starts of firings 1 to 3, so
       that its discarded count saturates and the lanes give up
   * - ``align_slip``
     - as ``extra_start`` with 50 idle cycles after every firing, and a
       stray start on lane 3 just ahead of its firing 2 start
   * - ``stall_slip_N``
     - as ``extra_start``, with lane 2 idle for 30 cycles just before its
       extra start and ``sc_ready`` low for 6,000 cycles from cycle N; N
       steps by 10 from 5306 to 5356 and by 2 from 5366 to 5410
   * - ``schedule``
     - seven firings on one schedule: firings 0 to 3 from cycles 80, 4,176,
       8,272 and 12,368, then a pause of 30,000 cycles, then firings 4 to 6
       22,425 cycles apart; admits firings 0 to 6
   * - ``cut_N``
     - as ``schedule``, with lane 1's source sending only the first N
       samples of firing 1, for N = 1, 100, 256, 300, 511, 1,024 and 2,000
       (admits firings 0, 1, 4, 5 and 6) and N = 3,700 (admits 0, 1, 3, 4,
       5 and 6)
   * - ``cut_300_interval``
     - five firings 22,425 cycles apart, with lane 1's firing 1 cut after
       300 samples; admits firings 0, 1, 3 and 4
   * - ``stop_start``
     - three firings, with a ``firing_start`` on the last sample of lane 2's
       firing 0, so that the other lanes' firing 1 start is in the pin
       register as the lanes stop; admits firings 0, 1 and 2
   * - ``stop_start_late``
     - as ``stop_start``, with the other lanes idle for 2 cycles before
       firing 1; admits firings 0, 1 and 2
   * - ``stop_start_passed``
     - as ``stop_start``, with lane 2 a cycle behind the others, so that
       they pass their firing 1 start on in the cycle of the slip; admits
       firings 0 and 2, the cost that the specification states
   * - ``lost_cut_N``
     - seven firings on one schedule: firings 0 to 4 from cycles 80, 4,176,
       8,272, 12,368 and 16,464, then a pause of 30,000 cycles, then firings
       5 and 6 22,425 cycles apart. Lane 3's firing 1 lacks its
       ``firing_start``, and lane 1's source sends only the first N samples
       of firing 1, for N = 1, 100, 300 and 511; admits firings 0, 5 and 6
   * - ``slip_cut_N``
     - as ``lost_cut_N`` without the lost start, with firings 1 to 4 back to
       back and lane 1's source sending only the first 3,700 samples of
       firing 1 and the first N of firing 2; admits firings 0, 1, 5 and 6
   * - ``drop_cut_N``
     - as ``lost_cut_N`` without the lost start, with lane 2 a cycle behind
       the others, a ``firing_start`` on the last sample of its firing 0, and
       only the first N samples of its firing 1, for N = 100, 300 and 511.
       The join drops lane 2 as a firing behind; admits firings 0, 5 and 6
   * - ``unsure_all``
     - as ``lost_cut_N`` without the lost start and the cut, with firings 1
       to 4 back to back and firings 1 and 2 one sample long on every lane;
       admits firings 0, 1, 5 and 6
   * - ``unsure_all_stall``
     - as ``unsure_all``, with firing 1 five samples long and firing 2
       whole, and ``sc_ready`` low for 6,000 cycles from the cut; admits
       firings 0, 1, 5 and 6

When ``sc_ready`` falls between cycles 5374 and 5404, the slip finds all
four FIFOs holding samples, and the join drains them only after the stall.
The other lanes' next firing starts arrive during the drain, so these are
the points at which the framer must hold a start in its queue.

Known miss
   ``align_slip`` shows the one cost that the specification's Slips
   paragraph states. The stray start and the real start arrive in the cycle
   in which the lanes go on, and one sample of the stray firing is joined
   with the others. The run must fail with exactly this error and verdict::

       SLIPS ERROR cycle 8495: the join admits lane 3 firing 97 sample 0 beside lane 0 firing 2 sample 0 (ALIGN)
       SLIPS FAIL align_slip: 1 error

   The target lists the run as ``KNOWN MISS`` and fails if it passes or
   fails in any other way, so a change that mends or worsens the cost is
   seen. If you mend it, remove the case from ``KNOWN_MISSES`` in
   ``scripts/sim/slips_sim.py`` together with the sentence of the
   specification.

Negative cases
   Each file in ``tests/slips/`` that ends in ``.txt`` has the format of the
   gating cases (``title``, ``file``, ``run``, ``expect`` and the find and
   replace blocks), and ``scripts/sim/gating_copy.py`` applies it to a copy
   of the top's RTL in build/tests/slips/NAME/copy/. The copy runs every
   case whose name begins with ``run``. It must fail in at least one run,
   and every error of a failing run must match ``expect``. Runs that pass
   are allowed, because a fault can show only at some points of a sweep.

.. list-table::
   :header-rows: 1

   * - case
     - mutation
     - runs
   * - ``framer_no_hold``
     - the framers' ``draining`` input tied low, so that a framer never
       holds a start while the join drains
     - ``stall_slip_N``
   * - ``join_no_restart``
     - the join never marks the first firing start after a slip
     - ``missing_start``, ``missing_start_paused``
   * - ``framer_drops_start``
     - a framer clears a firing start in its pin register or queue when the
       lanes stop
     - ``stop_start``, ``stop_start_late``, ``stop_start_passed``
   * - ``framer_sure_slip``
     - an early start in the first four lines leaves the count as it is
     - ``cut_N``, ``cut_300_interval``
   * - ``framer_unplaced``
     - a framer takes every firing start while it discards
     - ``lost_cut_N``
   * - ``framer_no_cut_start``
     - after its own early start, a framer judges its next start only by the
       firing that the early start cut
     - ``slip_cut_N``
   * - ``framer_cut_start_cleared``
     - a framer forgets its own early start at the first sample that it
       discards after it
     - ``slip_cut_N``
   * - ``join_saturated_go_on``
     - the join goes on beside saturated counts
     - ``unsure_all``, ``unsure_all_stall``

Run time
   The target builds the bench nine times with Verilator (``-j 4``), on
   the RTL and on each copy, and runs 120 simulations four at a time. On 4
   threads it takes about a minute. A missing ``verilator`` or model, a
   failed build, a simulation longer than 120 seconds or a build longer
   than 900 seconds, and a run without exactly one verdict line fail the
   target.

Results on the current RTL
   Every case but the known miss passes, and all eight negative cases are
   caught (run 038).

.. list-table::
   :header-rows: 1

   * - design
     - runs
     - result
   * - RTL
     - ``plain``
     - pass, 16,384 samples admitted, none of them zero, 8,192 beats
   * - RTL
     - ``extra_start``, ``extra_start_paused``, the 29 points of
       ``stall_slip_N``
     - pass, 16,384 samples admitted, 2,816 of them zero, 8,192 beats
   * - RTL
     - ``padding_slip``
     - pass, 8,192 samples admitted, 2,816 of them zero, 4,096 beats
   * - RTL
     - ``missing_start``, ``missing_start_paused``
     - pass, 12,288 samples admitted, none of them zero, 6,144 beats
   * - RTL
     - ``saturated_count``
     - pass, 4,096 samples admitted, 2,048 beats
   * - RTL
     - ``align_slip``
     - known miss, one error at cycle 8495
   * - RTL
     - ``schedule``
     - pass, 28,672 samples admitted, none of them zero, 14,336 beats
   * - RTL
     - ``cut_1`` to ``cut_2000``
     - pass, 20,480 samples admitted, 4,096 less N of them zero, 10,240
       beats
   * - RTL
     - ``cut_3700``
     - pass, 24,576 samples admitted, 396 of them zero, 12,288 beats
   * - RTL
     - ``cut_300_interval``
     - pass, 16,384 samples admitted, 3,796 of them zero, 8,192 beats
   * - RTL
     - ``stop_start``, ``stop_start_late``
     - pass, 12,288 samples admitted, 1 of them zero, 6,144 beats
   * - RTL
     - ``stop_start_passed``
     - pass, 8,192 samples admitted, 1 of them zero, 4,096 beats
   * - RTL
     - ``lost_cut_N``
     - pass, 12,288 samples admitted, none of them zero, 6,144 beats
   * - RTL
     - ``slip_cut_N``
     - pass, 16,384 samples admitted, 396 of them zero, 8,192 beats
   * - RTL
     - ``drop_cut_N``
     - pass, 12,288 samples admitted, 1 of them zero, 6,144 beats
   * - RTL
     - ``unsure_all``, ``unsure_all_stall``
     - pass, 16,384 samples admitted, 4,095 of them zero, 8,192 beats
   * - ``framer_no_hold``
     - the 29 points of ``stall_slip_N``
     - caught at the 16 points from 5374 to 5404, first error at cycle
       11621, where lane 2's firing 2 sample 0 is admitted beside lane 0's
       firing 1 sample 1280; the other 13 points pass
   * - ``join_no_restart``
     - ``missing_start``, ``missing_start_paused``
     - caught in both, ``frame_start is 0 at the start of firing 2,
       expected 1``
   * - ``framer_drops_start``
     - ``stop_start``, ``stop_start_late``, ``stop_start_passed``
     - caught in ``stop_start``, ``firing start 1 admitted is lane 0 firing
       2, expected firing 1``; the other two pass, since there the start
       arrives after the stop or has been passed on
   * - ``framer_sure_slip``
     - ``cut_N``, ``cut_300_interval``
     - caught in ``cut_1`` to ``cut_300`` at cycle 12571, where lane 1's
       firing 3 is admitted beside lane 0's firing 2; the cuts from 511 on
       give up without the unsure slip, and so pass
   * - ``framer_unplaced``
     - ``lost_cut_N``
     - caught in all four at cycle 12571, where lane 1's firing 3 is
       admitted beside lane 0's firing 2
   * - ``framer_no_cut_start``
     - ``slip_cut_N``
     - caught in ``slip_cut_1`` to ``slip_cut_300`` at cycle 8476, where
       lane 1's firing 3 is admitted beside lane 0's firing 2. In
       ``slip_cut_511`` lane 1's next start comes 115 samples past a whole
       firing, and the count from the firing that its early start cut gives
       the unsure slip alone
   * - ``framer_cut_start_cleared``
     - ``slip_cut_N``
     - caught in ``slip_cut_100`` and ``slip_cut_300``. In ``slip_cut_1`` no
       sample comes between the two starts, and in ``slip_cut_511`` the
       count from the cut firing gives the unsure slip alone
   * - ``join_saturated_go_on``
     - ``unsure_all``, ``unsure_all_stall``
     - caught in both, ``firing start 2 admitted is lane 0 firing 3,
       expected firing 5``

In ``saturated_count`` the traffic has no pause, so after giving up the
lanes resynchronize only when it ends, and only firing 0 is admitted. In
``missing_start`` lane 1's firing 1 is lost and the lanes go on at firing 2.
In ``padding_slip`` lane 3's second stray start is an unsure slip, so the
lanes give up after firing 1 until the traffic ends. In the ``cut_N`` cases
the lanes give up, or go on at firing 3 for ``cut_3700``, and the pause of
30,000 cycles lets them go on together at firing 4. In ``lost_cut_N``,
``slip_cut_N`` and ``drop_cut_N`` the lane with the cut takes an unsure
slip at the start that ends the firing it discards, and in ``unsure_all``
every lane takes one. The lanes give up and go on together at firing 5,
after the pause.
