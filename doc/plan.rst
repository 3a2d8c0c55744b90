BOTEIN-MLTC specification
=========================

BOTEIN-MLTC compounds multi-line-transmit ultrasound data in the receive ASIC.
The transmitter fires four focused beams at once, and each beam returns 16
receive lines of 256 complex samples (16-bit I and Q). Successive firings step
by half a beam, so the first eight lines of a firing cover the same positions
as the last eight lines of the previous firing. For each of those positions
the block aligns the stored line to the new one in phase and outputs their
weighted sum.

The block is implemented on IHP SG13G2 at 115 MHz on the foundry's approved
cell subset, in two levels: the partition ``mltc_beam``, which serves one beam
and is hardened once and placed four times (``u_beam0`` to ``u_beam3``), and the
top ``mltc_top``. The ports and registers are specified in the interface
specification (doc/interface.rst is its source). This document gives the
function, the number formats, the timing and the physical plan.

Data flow
---------

Each beamformer lane enters the top through a framer and a small FIFO. The
top admits one sample to all four partitions in the same cycle, only when all
four lanes hold one. Each partition compounds its beam and returns one
compounded sample for every sample of the first eight lines of a firing. The
merger joins the four outputs into one 128-bit beat and sends it to the scan
converter, through a 512-beat buffer when the output stalls.

A firing is 16 lines of 256 samples, 4,096 samples in all. Lines are numbered
by arrival inside the firing (the line index, 0 to 15) and separately carry a
line tag (0 to 15) from the beamformer, which selects the weights. A sweep in
increasing order sends tags 0 to 15, a reversed sweep tags 15 to 0.

Lines with index 0 to 7 are the compound half of the firing. Each is paired
with the stored line of the same index, which is line index 8 to 15 of the
previous firing. Lines with index 8 to 15 are the store half. They are written
to the line memory and produce no output. A firing therefore produces 2,048
beats.

Sample and tag formats
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - format
   * - sample
     - 32 bits, {I[15:0], Q[15:0]}, two's complement
   * - tag
     - 6 bits, {frame_start, firing_start, line[3:0]}
   * - weight pair
     - 24 bits, {w_new[11:0], w_stored[11:0]}, unsigned, 2048 is 1.0
   * - weight table word
     - 32 bits; bits [23:0] are the pair, bits [31:24] are stored and read back only
   * - phase
     - 16-bit binary angle, two's complement, 65,536 units a turn

``firing_start`` is high on the first sample of a firing only, and
``frame_start`` on the first sample of the first firing of a frame, together
with ``firing_start``. Both rules hold at the input and at the output: at the
output, the flags are high on the first beat of a firing only (line index 0,
sample 0). A sample that carries ``frame_start`` is a firing start whatever
its ``firing_start`` bit says.

Compounding
-----------

All shifts below are arithmetic shifts to the right (rounding towards minus
infinity) unless rounding is stated. Let n be the new sample and s the stored
sample of the same line index and sample number.

Stored partner
   A firing has a stored partner when the stored-lines flag is set at its
   first sample and that sample does not carry ``frame_start``. Without a
   partner, s is taken as zero for the whole firing.

Correlator
   Both samples are truncated to 8 bits, n8 = n >> 8 and s8 = s >> 8 for I and
   Q alike. The conjugate product is

   * p_re = nI8 * sI8 + nQ8 * sQ8
   * p_im = nQ8 * sI8 - nI8 * sQ8

   and is accumulated over each segment of 16 samples (segment j holds samples
   16j to 16j+15 of a line). The sums C_re and C_im are 21-bit signed.

Vectoring CORDIC
   The phase of segment j is theta_j = angle(C_re + j C_im). If both sums are
   zero, theta_j = 0. Otherwise, with 24-bit signed x and y and a 16-bit
   angle z that wraps:

   1. If C_re >= 0: x = C_re, y = C_im, z = 0. If C_re < 0 and C_im >= 0:
      x = C_im, y = -C_re, z = 16384. If C_re < 0 and C_im < 0: x = -C_im,
      y = C_re, z = -16384.
   2. For i = 0 to 13: if y >= 0, then x' = x + (y >> i), y' = y - (x >> i),
      z' = z + ATAN[i]; else x' = x - (y >> i), y' = y + (x >> i),
      z' = z - ATAN[i].
   3. theta_j = z after the last step.

   ATAN[i] = round(atan(2^-i) * 65536 / (2 pi)): 8192, 4836, 2555, 1297, 651,
   326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0 for i = 0 to 15.

Phase rule
   Segment 0 of every line is rotated by zero. Segment j+1 is rotated by
   theta_j of the same line. theta_15 is not used.

Rotator
   The stored sample s is rotated by the phase theta of its segment, with R
   micro-rotations (R is the rotator's stage count, a design parameter from
   11 to 16). With 20-bit signed x and y and a 16-bit angle z:

   1. x = sI * 4, y = sQ * 4, z = theta.
   2. If z > 16384: x, y = -y, x and z = z - 16384. If z < -16384: x, y = y, -x
      and z = z + 16384.
   3. For i = 0 to R-1: if z >= 0, then x' = x - (y >> i), y' = y + (x >> i),
      z' = z - ATAN[i]; else x' = x + (y >> i), y' = y - (x >> i),
      z' = z + ATAN[i].
   4. The rotated sample is r = (x, y), which carries 2 fraction bits and the
      CORDIC gain K_R = prod(sqrt(1 + 2^(-2i))) for i = 0 to R-1.

Gain compensation
   The gain is removed from the stored weight, once a zone, when the pair
   arrives: w_sc = (w_stored * KINV) >> 14, with KINV = round(65536 / K_R)
   (39,797 for R = 14). w_sc is 14-bit unsigned with 13 fraction bits.

Weighting
   For I and Q alike: sum = (n * w_new) * 16 + r * w_sc, which has 15
   fraction bits, and out = sat16((sum + 16384) >> 15), where sat16 clamps to
   -32,768 and 32,767.

Zones
   The weight pair for a sample is the table word at address {tag line[3:0],
   zone[3:0]}, where zone is the segment index and the line tag is that of the
   new line. A zone uses the pair as it was read at the zone's first sample.

Stored-lines flag
   The flag is cleared by reset and when the first sample of line index 8 is
   accepted. It is set when the last sample of line index 15 is accepted.
   At the partition's port, a firing start that arrives before that leaves
   the flag clear. A firing that the join completes with zero samples is
   whole, so a next firing without frame_start compounds with its stored
   lines, padded samples as zero.

Partition
---------

The partition accepts one sample a cycle while ``in_ready`` is high, and its
pipeline advances every cycle. Bubbles travel with a valid bit. The latency
from a sample accepted at the input port to its compounded sample at the
output port is L = R + 26 cycles, the same for every sample: 40 cycles at
R = 14, and at most 42 at R = 16. Samples of the store half produce no output.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - function
   * - input register
     - 1
     - line and sample counters
   * - line memory read, port A
     - 1
     - read data captured by a flop at the macro
   * - correlator
     - 3
     - truncation, conjugate product, 16-sample sums
   * - vectoring CORDIC
     - 15
     - load and 14 iterations, one segment each 16 cycles
   * - rotator
     - R + 1
     - quarter turn, then one micro-rotation a stage
   * - weighting
     - 4
     - two multiply stages, sum, round and saturate
   * - output register
     - 1
     -

The line memory holds the previous firing's store half in four two-port
512x32 macros, eight line slots of 256 words, two slots a macro. Line index i
of the store half is written to slot i-8. Port A reads the stored sample of
slot i as sample n of compound line i arrives. Port B reads it again D cycles
later for the rotator, where D = 18 cycles covers the correlator and the
vectoring CORDIC, and in
the store half port B writes the arriving samples D cycles after arrival. Port
B therefore sees one stream in arrival order, and every stored word is read
twice before it is overwritten. The two ports never meet on one address in one
cycle while firings are whole, because port B trails port A by D cycles and
less than one line.

The weight pair of a zone arrives on ``wt_valid`` and ``wt_data`` exactly 24
cycles after the zone's first sample is accepted. The partition computes w_sc
and holds the pair in a register, and the weighting stage takes it when the
zone's first sample reaches it. Pairs of the store half are accepted and not
used.

The partition counts lines and samples itself. A sample with a firing start
is line index 0, sample 0, and the counters then advance on every accepted
sample. After reset the first accepted sample is line index 0, sample 0,
whether or not it carries a firing start. The partition relies on the top to
deliver whole firings. A firing start may still cut a firing at the
partition's port. The weight pair of a compound zone that it cuts short is
then free.

Top
---

Framers
   Each lane has a framer ahead of its FIFO. It repairs the lane's shape so
   that the partitions always see whole firings, and counts each repair as a
   framing error of that beam. A line ends at a sample whose line tag differs
   from the current line's, or at a firing start.

   .. list-table::
      :header-rows: 1

      * - case
        - repair
        - errors counted
      * - a line ends with fewer than 256 samples
        - zero samples pad it to 256, with the line's tag
        - 1
      * - a 257th sample arrives in a line
        - it and the rest of the line are dropped
        - 1 for the line
      * - a firing start arrives before 16 whole lines
        - the start is dropped and the lanes realign or give up (slips,
          below)
        - 1 if any whole line is missing, plus 1 if a line was short
      * - a sample arrives with no firing open
        - it is dropped and the lanes realign (slips, below)
        - 1 for all samples dropped up to the next firing start

   The firing closes when its 16th line is whole, so a sample after that
   without a firing start is a sample with no firing open. While the framer
   pads, ``bf_ready`` is low. Padded samples have zero data and carry no start
   flag.

Slips
   The four beams of a firing are fired together, so every lane must pass on
   the same firings. A lane whose firing start is lost passes on the next
   firing in its place, and a lane that receives an extra firing start passes
   on one firing more than the others. From then on the join would compound
   each beat from two firings. The top cannot tell a lost start from samples
   sent after the end of a firing, or an extra start from a firing that one
   lane's source cut short, so the last two rows of the framer table are
   slips. A framer reports a slip when a firing start arrives before its
   firing has 16 whole lines, and at the first sample after its firing has
   closed that carries no firing start. The start or sample is dropped.

   On a slip, the other three framers stop passing samples on at once. The
   join admits what all four lanes had passed on, completes the firing that
   it was admitting with zero samples that carry the last line's tag, and
   empties the FIFOs. The lanes then realign:

   #. Each framer discards samples until its next firing start and passes
      that firing on. A firing start that the framer has taken but not
      passed on when it stops is that next start, and one that it has
      passed on is emptied with its FIFO. Its FIFO fills, and ``bf_ready``
      falls as usual. A start that arrives while the join still admits what
      the lanes had passed on waits in the framer's queue.
   #. Once all four FIFO heads hold a firing start, the join compares the
      samples that each framer discarded since the slip. A lane that
      discarded more than 512 fewer than another is a firing behind. Its
      FIFO is emptied, and its framer discards up to its next firing start.
   #. When the four counts are within 512 of each other, and none is
      saturated, the join admits the four firings together.

   A firing start that arrives before its lane's firing has four whole lines
   is an unsure slip. It may be an extra start, or the next firing's start on
   a lane whose source cut its firing short. After a cut in the first 512
   samples the counts agree in both cases, although the cut lane is a firing
   ahead. The framer therefore counts an unsure slip as 8,191 discarded
   samples, and the lanes give up once the join has completed its firing.
   A saturated count places no lane, so the lanes give up even when every
   count is saturated.

   The counts place the lanes only if every firing that a lane discards is
   whole. While it discards, a framer therefore counts the samples of the
   firing that it discards, modulo 4,096, and a firing start that ends that
   firing before it has four whole lines is an unsure slip as well, which
   the framer drops. The firing that a lane discards is counted as follows.

   * A lane that stops, or that the join drops as a firing behind, counts
     from the start of its open firing, with the samples that it passed on
     before. A lane that stops between firings counts from zero, so samples
     that follow a closed firing count as a firing whose start was lost.
   * A lane that slips at a sample with no firing open counts from that
     sample, which may begin a firing whose start was lost.
   * A lane that slips at a firing start cannot tell whether the start was
     an extra start or began the next firing, so it counts both firings. Its
     next start is an unsure slip when it arrives before the firing that the
     dropped start may have begun has four whole lines, unless the firing
     that the dropped start cut is whole at that start, as after an extra
     start.

   A start that ends a discarded firing after four whole lines leaves the
   lane's count short by the samples that its source did not send. By at
   most about 512 the counts still place the lane. By more they never agree,
   and the lanes drop starts until a count saturates. Two firings that one
   lane's source cuts back to back, so that together they hold exactly one
   firing's samples, cannot be told from one firing with an extra start,
   and that lane goes on a firing ahead.

   A lane that slips again during the realignment has its FIFO emptied and
   looks for its next start. While some lanes hold a start at their FIFO
   heads and the others take no sample for 64 consecutive cycles, or once a
   lane has discarded 8,191 samples, the lanes give up and resynchronize as
   after ``rst_n``. The first firing start that the join admits after a slip,
   also after giving up, carries ``frame_start`` at the partitions and at
   the output, so the firing has no stored partner and the scan converter
   can see that firings were lost. Samples discarded during a realignment
   are not counted as errors.

   With lanes in step, a slip costs the rest of the firing that the join was
   admitting, which the partitions see as zero samples, and a firing whose
   start was lost. The lanes go on together at the next firing start that
   every lane receives. An extra start in the first four lines of a firing
   makes the lanes give up, and so do fewer than four lines of samples sent
   after the end of a firing, which the top cannot tell from a firing that
   lost its start and was cut short.

   A firing that only one lane's source cuts short leaves that lane's next
   starts early by the samples it lacks. After a cut in the first four lines
   the lanes give up at once, and so they do after such a cut in a firing
   that the lane discards, whether it stopped, was dropped as a firing
   behind or slipped itself. After a later cut the other lanes' counts are
   more than 512 short, so each drops a firing start. The counts then agree
   only if the cut lane lacked at most about 512 samples, and the lanes go on
   at the second firing after the cut one. After any other cut a count
   saturates and the lanes give up. Once they give up, the lanes go on at
   the first firing start after all four have paused for 64 cycles. With
   firings at the firing interval this is the second firing after the cut
   one, and with firings back to back it is the first firing after the
   traffic pauses. This holds only while the four sources keep one firing
   schedule (interface, Beamformer inputs).

   A stray firing start on one lane that arrives just before its real start,
   in the cycle in which the lanes go on, joins one sample of that lane's
   stray firing with the others before the unsure slip that the real start
   causes makes the lanes give up.

Resynchronization
   After ``rst_n``, and when a realignment gives up, all four framers accept
   and discard every sample until all four ``bf_valid`` inputs have been low
   together for 64 consecutive cycles. After ``rst_n``, the 64 cycles count
   from the rise of ``rst_n``. Each framer then waits for its next firing
   start. Samples discarded in this way, and those dropped while the framer
   waits for that first firing start, are not counted as errors. This keeps
   the lanes in step after a reset that cut them at different points.

Join
   The four partitions are fed in the same cycle, only when all four FIFOs
   hold a sample and the merger has credit. A lane whose line tag differs from
   lane 0's at the first sample of a line counts one framing error and takes
   lane 0's tag. Every lane also takes lane 0's ``frame_start``, with no error.
   The framers pass on whole firings and start them together after a slip,
   so the four samples at the join always agree on the firing start.

Weight broadcast
   When the first sample of a zone is admitted, the top reads the table word
   at {line tag, zone} and presents the pair to all four partitions 24 cycles
   after the partitions accept that sample. The broadcast read has priority
   over APB accesses, which use the free cycles.

Merger
   A beat is the four beams' compounded samples of one line and depth. The
   merger forwards a beat straight to the output register when the buffer is
   empty and the output register is free, and writes it to the buffer
   otherwise. The buffer is two single-port 512x64 macros at the same address
   and a FIFO of one tag a line. It is read in cycles with no write. Beats
   leave in the order in which they were made.

Flow control
   A sample of the compound half is admitted only when the buffer has room
   for it and for every compound sample already in flight. Once a beat has
   been written to the buffer, compound samples are not admitted until the
   buffer is empty again, so that the buffer drains at the full output rate.
   Samples of the store half produce no beat and are admitted without credit.
   With aligned lanes and ``sc_ready`` high, a firing takes 4,096 cycles.

Every lane has the same number of registers from the admit decision to the
partition pins, and from the partition pins to the merger, so the four outputs
meet the merger aligned. The merger checks that the four tags of a beat agree.

Output status
   ``mltc_status`` keeps the two counters and the sticky bit of
   ``OUTPUT_STATUS`` in the ``clk`` domain, beside the error and firing
   counters. The stall count and the sticky bit follow ``sc_valid`` and
   ``sc_ready`` at the output port. The join reports the wait: a cycle
   counts when all four FIFO heads are valid and the join would admit them
   but for the merger's ``credit``, which excludes the cycles of a slip's
   zero samples and of a realignment. The wait count is therefore the
   throughput that back-pressure cost. The stall count saturates at 0xFFFF
   (about 0.57 ms of stall) and the wait count at 0x7FFF. The register port
   decodes 0x030 exactly and passes the clear on, and the APB slave sends the
   access to the ``clk`` domain. No register on the data path changes, so
   latency, throughput and beat order stay as above.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 8.695 ns (115 MHz)
     - datapath, partitions, weight table, merger, framers, status counters
   * - ``pclk``
     - 25 ns (40 MHz), asynchronous to ``clk``
     - APB slave and its side of the crossing

In scan shift (mode ``shift``) both clocks run at 50 ns with ``scan_en`` high.

Each domain has its own reset synchronizer, asynchronous assert and
synchronous deassert through two flops, bypassed by ``test_mode``. The
partition's ``rst_n`` is the top's synchronized ``clk`` reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Framers, FIFOs, partitions, merger, error and firing counters and
       ``OUTPUT_STATUS`` are cleared. ``bf_ready`` and ``sc_valid`` are low.
       The stored-lines flag is cleared, so the next firing has no partner.
       The weight table keeps its contents. An APB access to the ``clk``
       domain completes with ``apb_pslverr`` and no effect. One that the
       reset interrupts before the ``pclk`` edge at which ``apb_pready``
       rises completes with ``apb_pslverr``, and its write may or may not
       have taken effect. Once ``apb_pready`` is high, the access completes
       as it stands. After the reset the framers resynchronize.
   * - ``presetn`` alone
     - The APB slave is cleared and takes no transfer (``apb_pready`` low).
       The ``clk`` domain keeps its weights, counters and traffic. An access
       already passed to the ``clk`` domain completes there with the address
       and data it was given.

The weight table has no reset. Its contents after power-up are undefined and
must be written over APB before traffic starts.

The weight table's enables, write enable and address come only from
registers that ``rst_n`` clears at a ``clk`` edge (the join's ``table_read``
and the register port's ``table_request``) or that have no reset. A reset
that arrives between edges therefore cannot move them inside the macro's
setup time, and it changes no word except that of the interrupted write,
which holds its old or its new value.

Clock gating
------------

Clock gates (``sg13g2_slgcp_1`` through the ``clock_gate`` wrapper) stop
the clock of each unit while it has nothing to do. A gate's enable is high
in every cycle in which an input acts on its group, and in every cycle in
which any register of the group differs from its idle value. The idle
value of a register is the value that it keeps with its clock running and
no input. A register whose reset value is not its idle value therefore
keeps its gate open after reset until it has settled. State that moves while the block
waits, such as an idle-cycle count, a synchronizer or a handshake, either
stays on an ungated branch or keeps its gate open until it holds.

Partition
~~~~~~~~~

One root gate, ``u_gate_core``, stands at the partition's ``clk`` pin. Its
output clocks every register of the partition and the ``A_CLK`` and
``B_CLK`` pins of the four line-memory macros, and the 71 gates of the
pipeline stages, the SRAM capture flops and the weight registers stand
below it. No register is clocked from ``clk`` itself. An idle partition
therefore draws only leakage and the power of the tree between its pin and
the gate.

The enable is

.. code-block:: text

   core_enable = in_valid | wt_valid | core_busy

``core_busy`` is the OR of the terms below, each formed from registers.

.. list-table::
   :header-rows: 1

   * - term
     - high while
   * - ``!in_ready``
     - ``in_ready`` is low, which happens only during reset and in the
       first cycle after it
   * - front valid
     - any of the 18 stages from the input register to port B holds a
       sample, that is, a sample that port B has not yet read or written
   * - back valid
     - any of the R + 3 stages from port B to the weighting holds a sample
   * - vectoring busy
     - the vectoring CORDIC is iterating
   * - weight capture busy
     - a pair has been taken and its gain multiply is not yet done
   * - weighting valid
     - any of the four weighting stages holds a sample
   * - ``out_valid``
     - the output register holds a sample

The enable is combinational from ``in_valid``, ``wt_valid`` and registers,
so the gate passes the very edge at which a sample or a weight pair is
taken. The partition therefore needs no notice, and the top may raise
``in_valid`` or ``wt_valid`` in the same cycle in which it presents the
sample or the pair. The paths from both pins to the gate are timed as
gating checks. The gate sees the clock about 2.7 ns before the registers
do, so the partition keeps 75% of the period for ``in_valid`` and
``wt_valid`` (see the budgets below).

The table gives each register group, its idle value and the term that
holds the gate open while the group differs from it. A group whose
registers only load behind an accepted sample, a pair or a valid stage is
idle with any value it holds.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - idle value
     - kept open by
   * - input handshake
     - ``in_ready``
     - 1
     - ``!in_ready``
   * - port A counters
     - line and sample count, partner, stored-lines flag
     - any, loaded only on an accepted sample
     - ``in_valid``
   * - front delay line
     - 18 valid bits and sample registers
     - valid bits 0
     - front valid
   * - port B counters
     - line and sample count, partner, segment-zero flag
     - any, loaded only behind a sample in front stage 16 or 17
     - front valid
   * - SRAM read tracking
     - pending and read-valid flags of both ports, capture flops
     - flags 0, capture flops any
     - front valid (stages 0 and 1) for port A, back valid (stages 0 and 1)
       for port B
   * - correlator
     - valid, segment done, segment-first and segment-last flags, products,
       sums
     - valid and segment done 0, the rest any
     - front valid (stages 0 to 4)
   * - vectoring CORDIC
     - busy, iteration step, x, y, z
     - busy 0, the rest any
     - vectoring busy
   * - back delay line
     - R + 3 valid bits and sample registers
     - valid bits 0
     - back valid
   * - phase select and rotator
     - phase, quarter-turn and micro-rotation stages
     - any
     - back valid
   * - weight capture
     - held pair, pair-taken flag, gain products, active pair
     - pair-taken flag 0, the rest any
     - ``wt_valid``, weight capture busy
   * - weighting
     - four valid bits, tags, partial products, sums
     - valid bits 0
     - weighting valid
   * - output register
     - ``out_valid``, ``out_data``, ``out_tag``
     - ``out_valid`` 0
     - ``out_valid``

The groups with no term of their own either load only behind a valid
stage of a delay line, or hold valid flags that follow such a stage by one
to four cycles and clear while it is still valid. The correlator's segment
done, for example, is high only while its sample is in front stage 4. The
correlator's segment flags and the port B segment-zero flag are taken from
sample counts that move while the gate may close, so they load only behind
a valid sample.

A sample accepted at edge t of the compound half holds the gate open up to
and including edge t + L (L = R + 26), which clears ``out_valid`` behind
it. A sample of the store half holds it open up to edge t + 18, at which
port B writes it. A pair of the store half opens the gate for the one edge at
which it is presented, and no register changes.

Reset and scan
   ``rst_n`` resets the valid bits, the flags and the counters
   asynchronously, without a clock edge. Every register then holds its idle
   value except ``in_ready``, which resets to 0 and must load 1 through an
   open gate. The ``!in_ready`` term keeps the gate open for the first edge
   after the reset ends, and the gate then closes unless a sample or a pair
   arrives. Without the term the first sample of a firing would open the
   gate but find ``in_ready`` low, so it would be refused, the next sample
   would be counted as line index 0, sample 0, and the stored-lines flag
   would never be set.

   The gate's test enable is ``scan_en``, as for the 71 gates below it. In
   scan shift every edge therefore reaches every scan flop and both clocks
   of every macro, and the four chains and the shift frequency stay as
   they are. The gate holds no register of its own.

Top level
~~~~~~~~~

The ``clk`` root buffer at the spine's south edge drives one always-on
branch and the gated branches. Every gate stands where the placer puts it,
beside the registers that it feeds, and the always-on trunk reaches it
there. Gates fixed beside the root buffer, as first planned, gave each
branch a trunk of its own across the spine, and the tree stage then left
the top's registers at 5.2 ns against 1.3 ns for the always-on registers
(run 034). The framer gates stand near their lane's ``bf_`` pins, since
their registers do, and the two gates of ``u_apb_slave`` are on ``pclk``.
``flow/top/root_gates.tcl`` can still fix the gates beside the root or the
pins (``root_gate_cluster``, ``lane_gate_fixed``). The partitions' clock pins
stay on the always-on branch, because every partition stops its own clock
at ``u_gate_core``. Every gate is a ``clock_gate`` (``sg13g2_slgcp_1``) with
its test enable on ``scan_en``.

In the tables below, cycle 0 is the cycle in which the lanes' first sample
of a burst is on ``bf_valid``. The notice of a group is the number of cycles
from cycle 0 to the first cycle in which an input acts on the group, that is
the first edge the group must see.

.. list-table::
   :header-rows: 1

   * - gate
     - feeds
     - enable
     - notice
   * - ``g_lane[b].u_gate_framer``
     - ``g_lane[b].u_framer``
     - ``bf_valid[b]``, ``discard``, or the framer's ``busy``
     - 0
   * - ``u_gate_fifo``
     - the four ``g_lane[b].u_fifo``
     - ``data_enable``
     - 1
   * - ``u_gate_join``
     - ``u_join`` except its resynchronization
     - ``data_enable``
     - 2
   * - ``u_gate_table``
     - ``u_weight_table`` with its macro
     - ``table_enable``
     - 3
   * - ``u_gate_to_beam``
     - the four ``g_beam[b].u_to_beam``
     - ``data_enable``
     - 3
   * - ``u_gate_weight_to_beam``
     - the four ``g_beam[b].u_weight_to_beam``
     - ``data_enable``
     - 27
   * - ``u_gate_from_beam``
     - the four ``g_beam[b].u_from_beam``
     - ``data_enable``
     - 44
   * - ``u_gate_merger``
     - ``u_merger`` with both buffer macros
     - ``data_enable``
     - 45
   * - ``u_gate_output``
     - ``u_output_stage``
     - ``data_enable``
     - 46

The partitions take their first sample in cycle 4.

The rule for every gate is that its enable is high in every cycle in which
an input acts on its group, and in every cycle in which a register of the
group differs from its idle value. The idle value is the value that a
register keeps with its clock running and no input. A register that only
loads under a condition (a position, a pointer, a line tag) keeps any value,
so every value is idle for it. The groups have these registers away from
their idle values:

.. list-table::
   :header-rows: 1

   * - group
     - idle values
   * - framer
     - ``pin_valid`` 0, ``queued`` 0, ``padding`` 0, ``offered`` 1,
       ``bf_ready`` 1, ``error_count`` 0, ``firing_done`` 0, ``slip`` 0,
       ``discarded`` 0
   * - lane FIFO
     - ``count`` 0
   * - join
     - ``admit_valid`` 0, ``table_read`` 0, ``join_errors`` 0
   * - pipeline stages
     - ``out_valid`` 0
   * - merger
     - ``beat_valid`` 0, buffer empty, ``read_pending`` 0, ``capture_valid`` 0
   * - output stage
     - ``sc_valid`` 0, ``skid_valid`` 0
   * - weight table
     - ``present`` 0, ``access_stage`` 0

Note that ``bf_ready`` and ``offered`` reset to 0, so a framer's gate stays
open after reset until both are 1. A framer whose lane ends its firing ahead
of the others keeps ``bf_ready`` low while its FIFO holds three or four
samples, and its gate stays open for that time.

Framer enable
   The pin register takes the first sample at the edge that ends cycle 0, so
   the framer's gate takes ``bf_valid`` from its pin without a register. The
   gate stands beside the pins, so the path from the pin to its enable is
   short and fits in what the 3.9 ns input budget leaves of the period. The
   framer's ``busy`` is high while any of its registers is away from its
   idle value. It keeps the gate open for the edge that clears
   ``pin_valid`` after the last sample of a burst, while ``bf_ready`` is
   low and while an error, firing or slip pulse is out. ``discard`` keeps
   the gate open during resynchronization and when the join stops or drops
   the lane after a slip, since the framer is flushed then.

Datapath enable
   ``data_enable`` is a register on the always-on branch, so its path to
   the root gates starts at a flop and has the whole period to cross the
   die. It is loaded with the condition for the next cycle, which is true
   when any of these holds:

   * ``bf_valid`` of any lane,
   * a framer holds a sample (``pin_valid``, a queued sample or padding),
   * a FIFO is not empty,
   * ``admit_valid``,
   * a weight pair is due (``present`` of the weight table not zero),
   * compound samples are in flight (below),
   * ``lane_valid`` of beam 0's ``u_from_beam``,
   * the merger is busy (``beat_valid``, the buffer not empty,
     ``read_pending`` or ``capture_valid``),
   * ``sc_valid``,
   * a slip or a realignment under way.

   A sample on ``bf_valid`` in cycle 0 raises ``data_enable`` in cycle 1,
   which is the FIFOs' notice and the shortest of the datapath groups.
   Every later group is covered because each valid register of the chain is
   loaded from a term of the list one cycle earlier: ``beam_in_valid`` from
   ``admit_valid``, ``beam_wt_valid`` from ``present``, the partitions'
   ``out_valid`` from the count in flight, ``beat_valid`` from
   ``lane_valid``, and ``sc_valid`` and ``skid_valid`` from the merger. The
   enable therefore stays high for the edge that clears each valid bit.

Weight table enable
   ``table_enable`` is a register on the always-on branch, loaded with the
   join's ``pop`` or zero samples that complete a firing, ``table_read``, a register access requested
   (``table_request``) or being taken by the register port, or ``present``
   or ``access_stage`` not zero. The join pops the first sample in cycle 2,
   so the enable is high in cycle 3, when ``table_read`` reaches the macro.
   The read data capture at the macro follows the read by one cycle and is
   covered by ``present`` and ``access_stage``.

Compound samples in flight
   The merger's ``credit`` only says that the buffer is empty. A six-bit
   count ``in_flight`` on the always-on branch adds one for each sample of
   the compound half that the join admits and subtracts one for each
   ``out_valid`` of ``u_beam0``, whose outputs are in lockstep with the
   other three. A sample is counted from the edge after its admission to the
   edge at which its compounded sample leaves the partition, 42 cycles at
   R = 14 (the join's and ``u_to_beam``'s registers and the partition's
   latency of 40 cycles). The count therefore never exceeds 42, or 44 at
   R = 16. While it is not zero, ``u_from_beam``, the merger and the output
   stage stay clocked, also when the lanes pause after line index 7. Samples
   of the store half produce no output and are not counted. The count is
   cleared by ``rst_n`` together with the partitions.

Data registers that load in every cycle (the pin register's data,
``admit_data``, the pipeline stages' data, ``beat_data``) hold their last
value while their gate is closed. They are read only with their valid bit.
The output register follows the merger's output while no beat is offered,
and the enable stays high for one cycle after the merger last changes, so
``sc_data`` is the same as with the clock running.

Gates inside the units
   Registers that load under a condition have a gate of their own below the
   gate of their unit, or on the always-on branch for the status counters
   and the register port. Each stands beside its registers.

   .. list-table::
      :header-rows: 1

      * - gate
        - registers
        - enable
      * - ``u_framer.g_slot[i].u_gate_slot``
        - queue slot i
        - an arrival with ``write_slot`` = i
      * - ``u_fifo.g_entry[i].u_gate_entry``
        - FIFO entry i
        - ``room`` with ``write_index`` = i
      * - ``u_merger.g_tag[i].u_gate_tag``
        - tag slot i
        - ``tag_push`` with ``tag_push_index[0]`` = i
      * - ``u_output_stage.u_gate_data``
        - ``sc_data``, ``sc_tag``
        - the output register is free
      * - ``u_output_stage.u_gate_skid``
        - ``skid_data``, ``skid_tag``
        - ``in_valid``
      * - ``u_weight_table.g_pair[i].u_gate_pair``
        - pair i
        - ``present[1]`` with ``push_index`` = i
      * - ``u_status.g_beam[b].u_gate_errors``
        - ``ERROR_b`` count and sticky bit
        - an error of beam b or its clear
      * - ``u_status.g_beam[b].u_gate_firings``
        - ``FIRINGS_b``
        - ``firing_done[b]``
      * - ``u_status.u_gate_output_status``
        - ``OUTPUT_STATUS``
        - ``sc_valid``, a credit wait or the clear
      * - ``u_register_port.u_gate_access``
        - address, write flag and write data
        - ``take``
      * - ``u_register_port.u_gate_read_data``
        - ``read_data``
        - a status access or a table access done
      * - ``u_apb_slave.u_gate_hold``
        - ``hold_address``, ``hold_write``, ``hold_write_data``
        - ``start``
      * - ``u_apb_slave.u_gate_read_data``
        - ``apb_prdata``
        - a local read or ``finish``

   The output status gate opens with ``sc_valid`` rather than with the
   stall itself, to keep ``sc_ready`` out of its enable. The merger's two
   capture gates stay as they are, below ``u_gate_merger``.

Always-on branch
   These registers stay on the always-on branch of their clock, because
   they must move or be seen while their neighbours wait:

   .. list-table::
      :header-rows: 1

      * - registers
        - reason
      * - reset synchronizers ``u_clk_reset``, ``u_pclk_reset``,
          ``u_clk_alive``
        - they release the resets, before any enable can be trusted
      * - ``u_register_port``: request synchronizer, ``armed``, ``busy``,
          ``table_request``, ``table_wait``, ``acknowledge``
        - ``armed`` resets to 0 and must see the request low after reset,
          and ``acknowledge`` must fall after the request falls, while no
          access is open
      * - ``u_apb_slave``: acknowledge synchronizer, ``waiting``, ``busy``,
          ``apb_pready``, ``apb_pslverr``, ``request``
        - the ``pclk`` side of the same handshake
      * - ``u_join``: ``resync``, ``idle_cycles``, ``state`` and ``behind``
        - they count 64 cycles with all four ``bf_valid`` low, when no
          datapath gate is open, and lead a realignment after a slip
      * - ``data_enable``, ``table_enable``, ``in_flight``
        - they open the gates
      * - the four partition clock pins
        - each partition gates itself

Resets
   The gate control registers reset with ``rst_n`` (``data_enable`` and
   ``table_enable`` to 1, ``in_flight`` to 0), so every root gate is open
   while ``rst_n`` is asserted and for the first cycle after it. The framer
   gates are open then too, because ``bf_ready`` is low and ``discard`` is
   high. After the reset each gate closes once its group has reached its
   idle values. The framer gates close once the resynchronization has
   ended. The datapath and weight table gates pass the first edge after
   the reset and then close if no sample arrives. A ``rst_n`` in
   mid-firing clears the datapath and the count together, so no gate waits
   for a beat that will not come. ``presetn`` alone resets only the
   ``pclk`` side's handshake. It touches no ``clk`` gate and not the
   ``clk`` side's handshake, so an access already passed to the ``clk``
   domain finishes.

Scan
   With ``scan_en`` high every gate passes the clock, so shift clocks every
   chain. The gate control registers are ordinary scan flops on the
   ``clk`` chains 16 to 18, and the number of chains and the shift
   frequency do not change. In capture (``scan_en`` low) the gates follow
   their enables as in function.

Timing
   The root gates' enables start at flops on the always-on branch, so each
   gating check is a register path of one period. The framer gates' check
   starts at the ``bf_valid`` pins and is timed against the 3.9 ns input
   budget. The gates inside the units take their enables from nearby
   registers, with two exceptions. ``u_gate_data`` of the output stage
   takes ``sc_ready`` from its pin, as the output registers' enable did
   before, and the APB slave's gates take the ``apb_`` inputs within the
   11 ns APB budget.

Cells
-----

Manufacturing ships the block on the foundry's yield-approved subset of the
cell library. The technology set-up derives the approved list from the
installed Liberty at build time. It removes four-input combinational cells,
the 4:1 multiplexer, tri-state drivers, plain latches, the bus keeper and the
delay cells, and keeps the integrated clock gates. Delay cells are found by
their footprint, because by function they equal buffers. Synthesis,
placement, repair and ECO use only the list, and a check reads each level's
final netlist and layout. Hold is fixed with buffers only, and hold buffers
stay under 10% of cell area.

Physical plan
-------------

Partition
   The four macros lie in two rows, two at the north edge (R0, pins facing
   south) and two at the south edge (MX, pins facing north), with the logic in
   the band between them. The south row leaves a gap at the middle of the
   edge, and every partition pin lies in that gap. Utilization is standard-cell
   area over the core less the macros and their halos, 53% at the start.
   Partition signals use Metal1 to Metal5. The grid has Metal1 rails, Metal5
   straps that also cross the macros' Metal4 supply pins, and TopMetal1 straps
   that carry the block's supply pins.

Top
   The die is 1.5 times as wide as it is tall. A square keep-out of a fifth of
   the height on a side sits at the northeast corner, and nothing is placed or
   routed below TopMetal1 inside it. The four partitions form two rows with a
   spine of top logic between them, the north row placed R0 and the south row
   MX, so both face the spine with their pin edge. Partitions side by side are
   separated by a plain channel of at most 25 um. The spine holds, from west
   to east, the input stage beside the ``bf_`` pins, the weight table, and the
   merger with its two macros. The macros stand in a row at the spine's north
   edge, pins facing south, and keep 60 um clear of the north partitions' pin
   gaps, so the east merger macro reaches 200 um into the strip. The band of
   logic under them is 180 um tall, since it carries every net between the
   west and east halves of the top. East of the partitions a strip as wide as the
   keep-out holds the output stage below the keep-out and the APB block beside
   the ``apb_`` pins. The output stage is moved beside the ``sc_`` pins
   after global placement, at half density, because ``sc_ready`` enables
   all 134 output registers from an input budget and the placer had spread
   the stage along 1.8 mm of the spine (run 017). Top signals use Metal1 to TopMetal1, and TopMetal2
   carries power only.

Top clock
   The ``clk`` pin lies at the south end of the channel between the two
   partitions of the south row, and the clock runs up the channel unbuffered
   to a root buffer at the spine's edge, since no cell may stand in the
   channel. Below the root, the tree builder balances the top's own
   registers. The branch behind each clock gate is brought to the same mean
   latency by buffers ahead of the gate. Every macro gets a feed buffer of
   its own beside its clock pin. A partition's pin runs ahead of the top's
   registers by the mean clock latency of the partition's registers, which
   the partition's views stage measures at each corner with the edge that
   the top's feed gives its pin. The midpoint of the timing view's earliest
   and latest register lay 0.1 ns before that mean in run 014, so it is not
   used. The clock tree stage sets each feed 0.2 ns early, because the
   placement estimate misjudges the long feed wires (with 0.05 ns the routed
   partitions still came up to 0.085 ns late, run 017), and the ECO stage then
   sizes buffers ahead of each feed on the routed wires until the mean
   arrival at the partition's registers meets that at the top's own within
   0.015 ns at the slow corner. The flat check holds both levels to within
   0.05 ns. A memory runs 0.3 ns ahead of the top's registers, because its
   inputs need about 0.42 ns of hold at the fast corner and its read data
   must reach a flop within the period.

Top ECO
   After routing, the top's ECO stage first balances the partitions' clocks
   as described above, then puts hold buffers in front of endpoints short of
   0.05 ns at the fast corner. Last it applies useful skew: each register
   whose setup slack at the slow corner is within 0.03 ns of a miss gets one
   ``sg13g2_buf_4`` right ahead of its clock pin, which clocks it about
   0.15 ns later at the slow corner and 0.05 ns later at the fast one. A
   register is taken only if the hold slack at its data pin keeps 0.1 ns
   above the hold margin and the paths it launches keep 0.2 ns of setup. In
   run 020 the step took six output registers, ``sc_data[67]``,
   ``sc_data[83]``, ``sc_data[84]``, ``sc_data[86]``, ``sc_data[87]`` and
   ``sc_data[94]``, whose paths run from the output stage back to the merger
   and forward again. Their hold slack at the fast corner stayed between
   0.242 and 0.290 ns, each having given up the buffer's 0.05 ns to the
   later clock, and their setup slack came to between 0.075 and 0.139 ns.

IR drop
   The 3% static drop limit is shared: 2% in the partition and 1% at the top.

Sizes and budgets
-----------------

The partition's core is derived from its synthesized cell area. At R = 14
the cells take 308,325 um2, and the scan flops add 45,578 um2 over the plain
flops they replace. With an allowance of 8% for buffers the placed cells
need 382,215 um2, which at 53% is 721,160 um2 of free core. The four macros
of 685.49 x 219.77 um take 676,620 um2 with their 20 um halos. The core is
as wide as two macros and the pin gap: 115 pins at a 0.48 um pitch on
alternating layers take 55.2 um, and the halos on both sides bring the gap
to 95.52 um. The core is then 1,466.88 x 956.34 um, and the partition with
its margin is 1,474.56 x 963.90 um. The faster weighting and vectoring of
run 005 added cells, and the partition grew to 1,474.56 x 979.02 um.

The die holds two rows of partitions with the spine between them. Its width
is two partitions, a channel and an east strip as wide as the keep-out, a
fifth of the height, and the width is 1.5 times the height. This gives
3,442.08 x 2,294.46 um, a keep-out of 459.36 um and, with the grown
partition, a spine 313.74 um tall, which holds the merger's macros
(191.34 um tall) with their halos above a band of logic. That band of about
100 um overflowed global routing, so it is sized at 180 um for routing
(run 011). The die is then 3,561.12 x 2,373.84 um, with a keep-out of
475.20 um and a spine 393.12 um tall. The channels between the partitions of a row are 20 um wide.
They carry only the clock trunk and supply straps, since every partition pin
faces the spine.

.. list-table::
   :header-rows: 1

   * - budget
     - value
     - derivation
   * - ``clk`` setup
     - 8.695 ns less 0.26 ns uncertainty and 5% derate
     - about 7.7 ns of logic and wire a stage at the slow corner
   * - SRAM read data
     - 6.6 ns after the clock at the slow corner
     - leaves about 1.5 ns, so only a flop may follow it
   * - partition inputs and outputs
     - 60% of the period outside, 40% inside
     - the top drives and captures every partition pin from a register in
       the spine, and the route from the spine takes the larger share
   * - ``in_data`` and ``in_tag``
     - 40% outside, 60% inside
     - the tag starts a port A read in the same cycle, and the memories'
       0.42 ns of hold needs buffers on that path; the top drives both from
       a register beside the pin, 0.42 ns after its clock
   * - ``in_valid`` and ``wt_valid``
     - 25% outside, 75% inside
     - both also open ``u_gate_core``, which sees the clock about 2.7 ns
       before the partition's registers
   * - top ports
     - ``bf_`` 3.9 ns in, ``sc_`` 3.5 ns each way, ``apb_`` 11 ns each way
     - from the mean clock arrival, as the specification states
   * - crossings and asynchronous inputs
     - at most one ``clk`` period
     - bounded by ``set_max_delay`` with no hold check
   * - static IR drop
     - 2% in the partition, 1% at the top
     - the two levels' drops add up to the 3% limit
   * - hold buffers
     - under 10% of cell area
     - fixed with buffers only, since the delay cells are not approved
   * - clock offset between the levels
     - 0.05 ns at the slow corner
     - the mean clock arrival at each partition's registers against the
       top's own, so that port budgets counted from either mean agree
   * - setup margin before routing, top
     - 0.15 ns
     - the largest loss from the global-route estimate to the routed and
       extracted slack on the top's 200 worst endpoints, once the wire
       model follows extraction (0.139 and 0.155 ns, run 016)
   * - hold margin, top
     - 0.05 ns
     - flat timing read three of the top's own hold paths 0.015 ns worse
       than the top's own sign-off (run 014)

RTL freeze
----------

The RTL of both levels is frozen at commit ``64b2186``, the last commit that
changed ``rtl/``. A later RTL change needs a reason from a sign-off report, a
review finding or a failing test, and its commit message names that reason.
From the freeze on, coverage is part of CI through the sign-off command's
coverage check.
