Design review
=============

The plan was reviewed before any design work, by reviewers who had only the
requirements and the plan. They worked concrete cases through it by hand
against the kit's Liberty, LEF and SRAM datasheets and ran nothing. A second
reading of the plan and the requirements added the SR rows. The plan was
corrected for every finding, and the specification carries the corrections.
The last column names the test or run that covers each one. A run that has
not passed yet is listed as open in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Registers only on the long channel crossing of the east lanes make
       those partitions see each sample two cycles late. A beat then pairs
       depth d of two beams with depth d-2 of the others, and the first beat
       of a line mixes two lines.
     - Every lane has the same number of registers from the admit decision
       to the partition pins and back to the merger, and the credit counts
       them. The merger asserts that the four tags of a beat agree.
     - Top bench ``skew`` and every top run (beats against the model, tag
       assertion)
   * - DR-2
     - serious
     - ``rst_n`` in the store half, or power-up with random macro contents,
       and the next firing without ``frame_start`` is compounded with lines
       of the wrong firing or with noise.
     - A stored-lines flag, cleared by reset, at power-up and by a cut store
       half. A firing without it has a zero stored contribution.
     - Partition bench ``reset_store``, gate simulation from random macro
       contents
   * - DR-3
     - serious
     - A line of 260 samples in one lane takes its partition out of
       lockstep, and every later beat mixes depths or firings.
     - A framer in each lane drops extra samples, pads short lines, completes
       cut firings and counts each repair.
     - Top bench ``framing``, with the counts read over APB
   * - DR-4
     - serious
     - A weight write reaches the SRAM and ``rst_n`` follows a cycle later.
       The ``pclk`` side reports an error although the weight changed, and a
       request still held after a short reset is carried out later.
     - An access that the reset interrupts before ``apb_pready`` rises ends
       with ``apb_pslverr``, and its write may or may not have taken effect. The ``clk`` side takes a request only after
       it has seen the request low since its reset.
     - Top bench ``reset_clk``
   * - DR-5
     - serious
     - Delay cells have the function of a buffer, so a list derived by
       function keeps them. The kit marks the clock gates dont_use, so a
       list that drops dont_use cells loses them.
     - Delay cells are found by footprint, clock gates stay on the list and
       are allowed in the flow, and the script prints what it removed.
     - The list script's negative test and the approved-list check of each
       level
   * - DR-6
     - serious
     - The west partitions' 73 east-edge pins cannot pass a 25 um channel
       beside the north-west partition, which would carry 146 wires.
     - Partitions face a central spine with one pin edge, and the weight
       pair is read once a zone and broadcast, which cuts the weight port to
       25 pins.
     - The floorplan check (pin sides, channel widths), global routing of
       the top
   * - DR-7
     - serious
     - On a 3,400 x 2,270 um die the partitions clear the keep-out only by a
       10 um slot that 282 wires must pass, and the merger macros do not fit
       east of centre.
     - A strip as wide as the keep-out east of the partitions, the merger in
       the spine, and the outline fixed at RTL freeze.
     - The floorplan check (keep-out, outline, channels), global routing of
       the top
   * - DR-8
     - minor
     - The zone 0 pair requested during zone 15 of the previous line uses a
       tag that does not exist yet, wrong after reset and after a change of
       sweep direction.
     - The pair is read when the zone's first sample is admitted, with that
       sample's own tag.
     - Top bench ``reverse`` and the first firing of every run
   * - DR-9
     - minor
     - One cycle of ``sc_ready`` low puts a beat in the buffer, after which
       every beat is written, reads starve and a firing takes about 5,700
       cycles.
     - Once a beat is in the buffer, compound samples wait until it is empty
       again.
     - Top bench ``stalls``, with the firing's cycle count
   * - DR-10
     - minor
     - The data macros hold only the 128 data bits, so buffered beats lose
       ``sc_tag``.
     - A FIFO of one tag a line beside the buffer.
     - Top bench ``stalls`` (``sc_tag`` against the model)
   * - DR-11
     - minor
     - With one phase register written as the last sample of a segment
       enters the rotator, that sample takes the next segment's phase.
     - Each sample carries its segment index, and the rotator loads the held
       phase when the next segment's first sample enters.
     - Bit-exact comparison of every sample in the partition bench
   * - DR-12
     - minor
     - No partition pin carries framing errors, so the APB error bits could
       never be set.
     - Framing errors are counted by the framers in the top.
     - Top bench ``framing``
   * - DR-13
     - minor
     - OpenROAD's and the sign-off tool's utilization count macros, so 53% by
       that reading gives a 1.76 mm2 partition and a die that no longer fits.
     - The specification uses standard-cell area over the core less macros
       and halos, and the project's own check measures it beside the tool's
       figure.
     - The floorplan check in CI
   * - DR-14
     - minor
     - The CORDIC gain compensation had no stage, and one more cycle makes
       R = 16 take 43 cycles.
     - The gain is folded into the stored weight when the pair arrives.
     - The latency figure of the partition bench
   * - SR-1
     - serious
     - A reset at a firing boundary clears FIFOs that hold different numbers
       of samples. One lane then starts a firing late, the join pairs firing
       k+2 of one lane with k+1 of another, and nothing realigns them.
     - After ``rst_n`` every lane discards samples until all four inputs
       have been idle together for 64 cycles, then waits for its next firing
       start.
     - Top bench ``reset_clk``
   * - SR-2
     - serious
     - A ``rst_n`` pulse of 5 ns during a pending APB access ends before the
       next ``pclk`` edge, so the ``pclk`` side never sees it and waits
       forever for an acknowledge.
     - ``rst_n`` is captured asynchronously in the ``pclk`` domain and held
       until synchronized there. A pending access then ends with
       ``apb_pslverr``, whatever the pulse width, unless ``apb_pready`` has
       already risen.
     - Top bench ``reset_clk`` (short pulse)
   * - SR-3
     - minor
     - The plan left open whether the start flags mark one sample or a whole
       line, and the two readings give different tags for buffered and
       bypassed beats.
     - The start flags mark the first sample of a firing only, at input and
       output, and the merger regenerates them for that beat alone.
     - Top bench ``stalls`` and the tag assertion of the top bench
   * - SR-4
     - serious
     - ``presetn`` alone during a weight write clears or changes the address
       and data that the ``clk`` side is about to write, so another word is
       overwritten.
     - The crossing's address, data and write flag are held in registers
       with no reset, which change only while no access is in progress and
       the acknowledge is low.
     - Top bench ``reset_apb``
   * - SR-5
     - minor
     - A segment whose correlation sum is zero drives a vectoring CORDIC that
       steers by the sign of y to about 100 degrees, which then rotates the
       next segment.
     - A zero sum gives phase zero, in the specification, the RTL and the
       model.
     - Partition bench ``zero``

The second reading also settled a rule that the plan left open. Samples of
the store half produce no beat, so the top admits them without merger
credit, and only compound samples wait for the buffer to empty.

Output status change
--------------------

The change that adds ``OUTPUT_STATUS`` after release 1.0 was reviewed in the
same way, by a reviewer who had the requirements, the plan and the signed-off
sources. The plan was corrected for each finding before the patch was
written. The rows are kept as the history of release 1.1. The sources now
contain ``OUTPUT_STATUS``, and the top is built from them, so the ECO stages
that several rows name exist only at release 1.1's commit.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - ECO-1
     - serious
     - The APB slave sends only 0x010 to 0x02F and the weight window to the
       ``clk`` domain, so a read of 0x030 completes in the ``pclk`` domain
       and reads zero, and a clearing write is lost. Decoding only
       ``address[3:2]`` in the register port would also alias 0x034 to
       0x03C onto the register.
     - The APB slave also sends 0x030 to the ``clk`` domain, decoded on
       ``apb_paddr[11:2]`` exactly, and the register port decodes the whole
       word address.
     - Top bench ``output_status`` (reads and clears of 0x030, reads and
       writes of 0x034 to 0x03C and of addresses one bit away)
   * - ECO-2
     - serious
     - Removing every cell under a changed module's path takes the merger's
       two macros, their clock gates and 256 data registers with it, which
       free sites can't take back, and leaves the back end's buffers, hold
       cells and split ties dangling.
     - The change set is the difference between the base and the patched
       synthesized netlists. Macros, clock gates of unchanged logic and
       cells that the back end added are never removed. The wait flag is
       formed in ``mltc_status`` from the join's ports, so the join and the
       merger do not change at all.
     - ``[frozen]`` report and ``cells_removed`` of
       ``mltc_top_output_status``; its equivalence with the patched
       synthesis
   * - ECO-3
     - serious
     - Re-added plain registers of ``u_status`` and ``u_register_port`` have
       no scan input, so chain 16 ends early and the rest are on no chain.
     - A register that the change replaces keeps its scan nets and its place
       in the chain. New registers are scan flops, added before a chain's
       ``scan_out``.
     - Scan shift simulation through all chains of the ECO's final netlist
       (``make check-scan-final-top``)
   * - ECO-4
     - serious
     - Reconnecting clock pins by name puts about 200 registers on the port
       net, about 2.3 ns ahead of the tree, with hold misses of about 2 ns
       and fanouts over 8. Hanging 27 new registers on one leaf breaks the
       fanout limit of 8.
     - A replaced register keeps its leaf. New registers hang on tree nets
       chosen by arrival, at most eight loads a net, behind their own clock
       gate where synthesis gives one.
     - Sign-off's slack and electrical checks of ``mltc_top_output_status``;
       the port-skew and clock-offset checks on the ECO's top
   * - ECO-5
     - serious
     - Incremental routing with ``repair_timing`` crashed on this top
       (run 015: signal 11 at the first upsize, RSZ-0074, GRT-0116), and
       sizing by repair moves start cells.
     - Before routing, ``repair_design`` and ``repair_timing`` on placement
       estimates with every start cell and every start net held by
       ``dont_touch`` and no global route loaded; after routing, buffer
       insertion and scripted replacement of added cells only, with the
       start cells locked and at their size; global routing from scratch,
       and detailed rerouting of the nets that the ECO touched.
     - Run 024; ``[frozen]`` placement kept, with only the removed gates
       excepted, and the goal of no resized start cell
   * - ECO-6
     - minor
     - The largest buffer occupancy reads about 45 for a stall of one cycle
       and for one of 300, since admission stops at the first buffered beat,
       and a 9-bit pointer difference reads 512 as 0.
     - The field counts the cycles in which admission waits for the buffer
       to empty, which is the throughput that back-pressure cost.
     - Top bench ``output_status`` (stalls of 1, 30, 100, 200, 300 and
       65,600 cycles against the specification's formula) and ``stalls``

Clock gating
------------

The clock-gating plan of release 2.0 was reviewed in the same way, by working
cases by hand against release 1.1's RTL. The five serious findings share one
cause. The enables were first written as the events that start a group's
work, while several groups reset to, or finish on, values that are not their
idle values. The rule for every gate now keeps it open while any register of
its group differs from its idle value. No timing budget fault was found, and
the estimate leaves about 1 ns on every gating check.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CG-1
     - serious
     - ``in_ready`` resets to 0 and loads 1 at the first edge after reset,
       but ``u_gate_core`` is closed then. The firing-start sample opens the
       gate while ``accept`` still sees ``in_ready`` low, so every partition
       drops it, counts the next sample as line 0, sample 0, and never sets
       the stored-lines flag.
     - ``core_busy`` includes ``in_ready`` low. A gate stays open while a
       register of its group is away from its idle value.
     - Every run of both benches, each of which starts from reset;
       ``make test-gating``
   * - CG-2
     - serious
     - The register port's ``armed`` resets to 0 and is set only at an edge
       with ``request_synced`` low, when a request-enabled gate is closed, so
       the first access after reset (the weight load) never completes. With
       ``armed`` set, the gate closes as the request falls and
       ``acknowledge`` stays high, so the next access hangs.
     - The handshake state and its synchronizers are on the always-on
       branch, and only the data registers are gated.
     - Top bench runs ``reset_apb`` and ``reset_clk``; ``make test-gating``
       with an access in the first cycle after each reset
   * - CG-3
     - serious
     - The 64-cycle idle count of the resynchronization is in ``u_join``,
       on the datapath branch. After reset the datapath gate is closed, so
       the count stays 0, and after a firing the gate closes one edge after
       the lanes go idle. ``discard`` stays high and no sample is admitted.
     - The join's resynchronization state and idle-cycle count are always
       on.
     - Top bench runs ``reset_clk`` and ``framing``; ``make test-gating``
       with a slip that gives up and resynchronizes
   * - CG-4
     - serious
     - A framer gate enabled by ``bf_valid`` closes after the last sample of
       a burst with ``pin_valid`` still 1, so the sample is seen again every
       cycle. One-cycle gaps in the ``skew`` run duplicate samples, and with
       ``firing_done`` held high ``u_status`` counts a firing in every idle
       cycle.
     - A lane's gate stays open while its ``bf_valid`` is high or any of its
       framer registers is away from its idle value.
     - Top bench runs ``skew``, ``framing`` and ``interval`` with
       ``FIRINGS_b`` and ``ERROR_b`` checked; ``make test-gating``
   * - CG-5
     - serious
     - A weight-table gate enabled only in the request cycle freezes
       ``read_data``, ``pairs`` and the 24-stage ``present`` pipeline, so
       each pair reaches the partitions about 368 cycles late, and an APB
       ``WEIGHT`` access never sees ``access_done``.
     - The enable includes ``present`` and ``access_stage`` not zero and
       ``access_request``.
     - Every top bench run (a pair per zone) and ``reverse`` (weight writes
       in traffic); ``make test-gating``
   * - CG-6
     - minor
     - A lane that ends its firing ahead of the others closes its gate with
       ``bf_ready`` low and keeps it low through the idle time, which the
       interface does not allow.
     - ``bf_ready`` low is a non-idle value of the framer's group.
     - ``make test-gating``, which compares ``bf_ready`` in every cycle,
       with a lane that ends its firing early
   * - CG-7
     - minor
     - The merger's ``credit`` is one bit (the buffer is empty), not a count
       of samples in flight. With the lanes paused after line 7, beats reach
       a closed ``u_from_beam`` about 40 cycles later.
     - A count of compound samples in flight feeds the datapath enable.
     - Top bench run ``stalls``; ``make test-gating`` with lanes that pause
       after the compound half
   * - CG-8
     - minor
     - The reset rule said that every gated group resets to its idle
       state, which is false for ``in_ready``, ``bf_ready``, ``armed`` and
       the resynchronization count.
     - Each gate stays open after reset until its group has settled.
     - As CG-1 to CG-4
   * - CG-9
     - minor
     - The partition's power goals conflicted at their limits: idle
       0.30 mW, workload 2% up and the measured 5.6% gap between the
       interval and busy plus idle give 7.34 mW against an interval goal of
       7.2 mW.
     - The partition's interval goal is 7.5 mW. The top's goals hold
       together.
     - The goals of the interval configurations in the release run

Slips and the weight table's reset
----------------------------------

The slip rules of the specification and their RTL were reviewed after they
were written, by working cases through the RTL and by simulating them with a
probe bench that gives every sample its firing and index as data and checks
every admitted sample. The first two rows are the faults that the rules
mend. The weight-table and scan-pin rows were found in the sources and the
floorplan. The last five rows were found with traffic on one firing
schedule (``make test-slips``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SL-1
     - serious
     - Lane 1's first sample of firing 2 arrives without ``firing_start``.
       The framer drops that firing as samples with no firing open, and
       from firing 3 on the join pairs lane 1's firing k+1 with firing k of
       the others. The flag comparison at the join could never fire, because
       every framer passes on whole firings.
     - A sample after a closed firing is a slip. The lanes stop, the join
       completes its firing with zero samples, and the lanes go on together
       at firing starts that they reach within 512 discarded samples of each
       other, the first marked as a frame start.
     - Top bench ``start_slips``, first segment
   * - SL-2
     - serious
     - A ``firing_start`` on lane 2 at line 5 of firing 2 makes the framer
       pad firing 2 and open one more firing, so every later beat joins two
       firings.
     - A firing start before 16 whole lines is a slip, and the start is
       dropped.
     - Top bench ``start_slips``, second segment
   * - SL-3
     - serious
     - A slip while the join waits for credit: a lane whose FIFO is not full
       opens its next firing behind the samples still to drain, and the
       drain pops it with the others' old firing.
     - A start that arrives while the join drains waits in the framer's
       queue.
     - ``make test-slips``, the slip swept over 29 points of an output
       stall (``stall_slip_N``); ``make test-gating`` case ``slip_in_stall``
   * - SL-4
     - serious
     - A lane that receives two starts while the join pads keeps the stale
       start in its FIFO, and the realignment admits it with the others.
     - A lane that slips during a realignment has its FIFO emptied.
     - ``make test-slips`` case ``padding_slip``
   * - SL-5
     - serious
     - With the firing interval's pauses, the 64 idle cycles of giving up
       passed while no lane held a start, so every realignment gave up, and
       the next firing had no frame start and a stale stored partner.
     - The lanes give up only while some FIFO head holds a start, and the
       first firing start after a slip is marked also after giving up.
     - ``make test-slips`` cases ``extra_start_paused`` and
       ``missing_start_paused``
   * - SL-6
     - serious
     - Lane 1 loses three firing starts in a row. The 13-bit counts of
       discarded samples saturate at 8,191, and a lane two firings ahead
       counts as within 512 of the others.
     - The lanes give up once a count saturates.
     - ``make test-slips`` case ``saturated_count``
   * - SL-7
     - minor
     - A stray start on one lane followed by its real start in the cycle in
       which the lanes go on joins one sample of the stray firing before
       the slip stops the lanes.
     - None. The unsure slip that follows makes the lanes give up, and
       the specification states the cost.
     - ``make test-slips`` case ``align_slip``, a known miss of one
       sample
   * - SL-8
     - serious
     - ``rst_n`` falls just before the ``clk`` edge that ends a cycle in
       which a broadcast read and a waiting weight write meet. The reset
       clears ``table_read`` and ``table_request`` asynchronously at two
       instants, so the macro's enables and address change inside its setup
       window and a word that ``rst_n`` must keep can be written.
     - ``table_read`` and ``table_request`` clear at a ``clk`` edge.
     - ``make test-gating`` case ``rst_n_at_table_write`` and the macro
       wrapper's check of its controls
   * - SL-9
     - minor
     - The scan pins of chains 0 to 15 stood on the west and east edges,
       and the floorplan check took its target sides from the placement
       settings, so it passed them.
     - Every scan pin is on the south edge, and the check holds the sides
       of the requirement in a table of its own.
     - ``make check-floorplan``, with a negative case of a scan pin on the
       west edge in ``make test-negative``
   * - SL-10
     - serious
     - Lane 1's source sends only the first 256 samples of firing 2 and
       then firing 3, back to back. The framer drops firing 3's start and
       discards firing 3, and the discarded counts agree within 512, so
       every later beat joins lane 1's firing k+1 with firing k.
     - A firing start before four whole lines is an unsure slip that
       saturates the lane's count, so the lanes give up.
     - Top bench ``cut_firing``, ``make test-slips`` cases ``cut_1`` to
       ``cut_3700`` and ``cut_300_interval``, ``make test-gating`` case
       ``unsure_slip``
   * - SL-11
     - serious
     - Lane 2 slips at the end of firing 1 while the other lanes' firing 2
       start sits in their pin registers. The stop clears it, and firing 2
       is lost.
     - A framer keeps a firing start in its pin register or queue as its
       next start when it stops or its lane is dropped.
     - ``make test-slips`` cases ``stop_start`` and ``stop_start_late``,
       ``make test-gating`` case ``start_at_stop``
   * - SL-12
     - serious
     - The lanes give up while all four FIFO heads hold a start. The join
       admits the heads in the first cycle of the resynchronization, and
       one sample of two firings reaches the partitions.
     - The join admits nothing while ``resync`` is set.
     - ``make test-slips`` cases ``cut_1`` to ``cut_300``
   * - SL-13
     - serious
     - Lane 3 loses firing 2's start, and lane 1's source cuts firing 2
       after 300 samples while lane 1 discards it. Lane 1 reaches firing 3's
       start with 299 discarded samples, is dropped as a firing behind, and
       goes on with firing 4 beside firing 3 of the others. A cut in the
       firing that a lane discards after its own early start, or after the
       join drops it, does the same.
     - While it discards, a framer counts the samples of the firing that it
       discards, and a start that ends it before four whole lines is an
       unsure slip.
     - Top bench ``cut_firing``, second segment; ``make test-slips`` cases
       ``lost_cut_N``, ``slip_cut_N`` and ``drop_cut_N``; ``make
       test-gating`` cases ``lost_cut`` and ``slip_cut``
   * - SL-14
     - serious
     - Every lane sends firings 2 and 3 as one sample each. Every count
       saturates, no lane is behind, and the join goes on at firing 4.
     - The join never goes on beside a saturated count.
     - ``make test-slips`` cases ``unsure_all`` and ``unsure_all_stall``,
       ``make test-gating`` case ``unsure_all``
