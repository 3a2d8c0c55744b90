BOTEIN-MLTC interface
=====================

This document gives what is seen at the ports and registers of ``mltc_top``
and of its partition ``mltc_beam``, fully enough to verify the block from it.
The function behind the ports and the number formats are in the BOTEIN-MLTC
specification. Every stream uses a valid/ready handshake: a transfer takes
place at a rising edge of ``clk`` where both are high, and a source that has
raised valid keeps it and its data until the transfer.

Top ports
---------

Beamformer lane b carries bits [32b+31:32b] of ``bf_data`` and [6b+5:6b] of
``bf_tag``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - ``clk`` domain reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - ``pclk`` domain reset, active low
   * - ``bf_valid``
     - in
     - 4
     - ``clk``
     - one valid a lane
   * - ``bf_ready``
     - out
     - 4
     - ``clk``
     - one ready a lane, from a register
   * - ``bf_data``
     - in
     - 128
     - ``clk``
     - per lane {I[15:0], Q[15:0]}
   * - ``bf_tag``
     - in
     - 24
     - ``clk``
     - per lane {frame_start, firing_start, line[3:0]}
   * - ``sc_valid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``sc_ready``
     - in
     - 1
     - ``clk``
     - scan converter ready
   * - ``sc_data``
     - out
     - 128
     - ``clk``
     - {beam 3, beam 2, beam 1, beam 0}, 32 bits each as {I, Q}
   * - ``sc_tag``
     - out
     - 6
     - ``clk``
     - {frame_start, firing_start, line[3:0]} of the beat
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, from a register
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - APB3 completion and error, from registers
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static in function
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - ``clk``, ``pclk``
     - chains 0 to 15 through the partitions, 16 to 18 of the top's ``clk``
       domain, 19 of its ``pclk`` domain

In function, ``test_mode`` and ``scan_en`` are low and ``scan_out`` is not
specified.

Beamformer inputs
   ``bf_ready`` comes from a register and never depends on ``bf_valid`` in
   the same cycle. It is low while ``rst_n`` is asserted, while the lane's
   framer pads or holds a sample that it has not passed on, and while the
   lane's FIFO holds more than two samples. It is high at all other times.
   Every sample is registered at the pins before the framer sees it, so the
   FIFO keeps room for the sample that can arrive in the cycle after
   ``bf_ready`` falls. During a resynchronization ``bf_ready`` is high and
   the samples are discarded.

   The four lanes must carry the same firings. Every lane's firings follow
   one firing schedule: a lane that the top held back sends its later
   firings as soon as it can, not later by the time that it was held. A
   firing start that arrives on a lane before 16 whole lines, or a sample
   after a lane's firing has closed, is a slip (BOTEIN-MLTC specification,
   section Top, Slips). The lanes then stop, discard samples and go on
   together at a later firing start, which leaves the output with
   ``frame_start``.

Scan-converter output
   While ``sc_valid`` is high and ``sc_ready`` low, ``sc_valid``, ``sc_data``
   and ``sc_tag`` hold. ``sc_valid`` is low while ``rst_n`` is asserted.
   Beats leave in the order in which the partitions made them, eight lines of
   256 beats a firing, and the start flags of ``sc_tag`` are high on the first
   beat of a firing only.

APB
   The slave follows APB3. It decodes the address in the setup phase, so an
   access to a register of the ``pclk`` domain completes in its first access
   cycle. An access that reaches the ``clk`` domain holds ``apb_pready`` low
   until the crossing has completed it. ``apb_pslverr`` is high only with
   ``apb_pready``.

Registers
---------

Addresses are byte addresses, ``apb_paddr[1:0]`` is ignored, and every
register is 32 bits wide.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - content
   * - 0x000
     - ``ID``
     - read
     - ``pclk``
     - 0x4D4C5443
   * - 0x004
     - ``CONFIG``
     - read
     - ``pclk``
     - [7:0] rotator stage count R, [15:8] partition latency R + 26
   * - 0x010 + 4b
     - ``ERROR_b``
     - read, write 1 to clear
     - ``clk``
     - [15:0] framing errors of beam b, saturating at 0xFFFF; [31] sticky,
       set with every error
   * - 0x020 + 4b
     - ``FIRINGS_b``
     - read
     - ``clk``
     - [15:0] firings that beam b's framer has completed, counted when it
       passes on the last sample of a firing (padded firings too), wrapping
   * - 0x030
     - ``OUTPUT_STATUS``
     - read, write 1 to clear
     - ``clk``
     - back-pressure at the scan-converter output, fields below
   * - 0x400 to 0x7FC
     - ``WEIGHT[k]``
     - read, write
     - ``clk``
     - weight table word k = paddr[9:2], with k = {line tag, zone}

Writing ``ERROR_b`` with bit 31 set clears the count and the sticky bit.
Writes to ``ID``, ``CONFIG`` and ``FIRINGS_b`` are ignored and complete as a
read of the same register does. Any other address reads zero, ignores writes
and completes in the ``pclk`` domain without error. Unused bits read zero.

Output status
~~~~~~~~~~~~~

``OUTPUT_STATUS`` shows how often the scan converter held the output back and
how much throughput that cost.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - content
   * - [15:0]
     - stall count
     - cycles in which ``sc_valid`` is high and ``sc_ready`` low, saturating
       at 0xFFFF
   * - [30:16]
     - wait count
     - cycles in which all four lanes offer a compound-half sample and
       admission waits for the merger's buffer to empty, saturating at 0x7FFF
   * - [31]
     - stall sticky
     - set in every cycle counted in [15:0], including cycles after the
       count has saturated

A cycle is counted at the rising edge of ``clk`` that ends it, from the levels
just before that edge, in the same way as a transfer.

A cycle is counted in the wait count when all of the following hold in it:
every lane FIFO holds a sample at its head, the four head samples agree on the
firing start, they belong to the compound half of their firing (line index 0
to 7), and the merger's buffer holds at least one beat. Admission then waits
(BOTEIN-MLTC specification, section Top, flow control). Store-half samples
need no credit and never wait. With ``sc_ready`` high in every cycle since the
reset, the buffer is never written and the wait count stays at zero.

You can check the wait count at the ports. While all four lanes offer whole
firings back to back and in step, with ``bf_valid`` high on every lane in every
cycle from the first firing start, a cycle is counted in the wait count
exactly when ``bf_ready`` is low two cycles later. ``bf_ready`` then falls and
rises on all four lanes together.

Under the same traffic, a single stall of N cycles that begins with the buffer
empty adds max(N, L + 7) + L + 2 to the wait count, where L = R + 26 is the
partition latency in ``CONFIG``. At R = 14 this is 89 for any N up to 47 and
N + 42 above. Counting starts two cycles after the first stall cycle. Let b be
the beat held at the port in the first stall cycle, numbered 0 to 2047 within
its firing. The formula holds while b + L + 7 is at most 2047 (b at most 2000
at R = 14), since the compound sample that then waits at the join is sample
b + L + 7 of its firing. A stall at a later beat adds nothing unless it lasts
into the next firing's compound half, because the buffer drains while
store-half samples are admitted. The buffer is empty at the start of a stall
whose beat b comes at least L + 8 beats after the beat held in the previous
stall.

Writing ``OUTPUT_STATUS`` with bit 31 set clears all three fields at the
``clk`` edge at which the ``clk`` side serves the write, and a write with bit
31 low has no effect. The address is decoded exactly (``apb_paddr[11:2]`` =
0x0C), so 0x034 to 0x03C remain unused addresses that read zero.

A read returns the value that the register holds just before the ``clk`` edge
at which the ``clk`` side serves the request. It includes every cycle counted
at an earlier edge and no cycle counted at that edge or later. That edge
comes more than three ``clk`` periods after the ``pclk`` edge that samples the
setup phase, and more than three ``pclk`` periods before the ``pclk`` edge at
which ``apb_pready`` is sampled high. During a stall that lasts through the
access, the stall count that you read therefore lies between the counts at
those two bounds.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - weight table
     - broadcast read and APB access in one cycle
     - The broadcast read goes first and the APB access waits for the next
       free cycle. A write to the word of a zone in use takes effect from
       the next read of that word.
   * - line-memory macro
     - port A and port B on one address
     - Never happens while firings are whole, since port B trails port A by
       less than one line and works on another slot. The order is free.
   * - merger buffer
     - beat write and read
     - The write goes first, and the read waits for a cycle with no write.
   * - lane FIFO
     - framer padding and a beamformer sample
     - Padding goes first, and ``bf_ready`` is low while it lasts.
   * - ``ERROR_b``
     - clear and a new error in one cycle
     - The clear acts first, then the error is counted: the count reads 1
       and the sticky bit is set.
   * - ``OUTPUT_STATUS``
     - clear and a counted cycle in one cycle
     - The clear acts first, then the cycle is counted. After a stall cycle
       the stall count reads 1 and the sticky bit is set, and after a wait
       cycle the wait count reads 1.
   * - ``clk`` crossing
     - APB access and ``rst_n``
     - An access while the ``clk`` domain is in reset completes with
       ``apb_pslverr`` high and no effect. One that the reset interrupts
       before the ``pclk`` edge at which ``apb_pready`` rises, however short
       the pulse, completes with ``apb_pslverr`` high, and its write may or
       may not have taken effect. Once ``apb_pready`` is high, the access
       completes as it stands, without error. Its write has then taken
       effect, and a read returns the value that the ``clk`` side served
       before the reset. After the reset the ``clk`` side takes a request only
       once it has seen the request low.
   * - ``clk`` crossing
     - ``presetn`` during an access
     - The ``clk`` side finishes the access with the address and data that
       it was given, which are held in registers with no reset. The ``pclk``
       side starts no new access until the old one has been acknowledged.

Resets
------

While ``rst_n`` is asserted, ``bf_ready`` and ``sc_valid`` are low, and no
sample is accepted. The ``clk`` domain leaves reset at the second ``clk`` edge
after ``rst_n`` rises, and ``bf_ready`` and ``sc_valid`` stay low until then.
In the first cycle after that, ``bf_ready`` may be high, and the lanes then
resynchronize (BOTEIN-MLTC specification, section Top). The ``pclk`` domain
keeps its own copy of ``rst_n``, released two ``pclk`` edges after ``rst_n``
rises, so an access to the ``clk`` domain in those two cycles still completes
with ``apb_pslverr``. When ``presetn`` ends in the same cycles, the slave holds
such an access in wait states until its own synchronizer releases. It then
completes with ``apb_pslverr`` only if the ``pclk`` copy of ``rst_n`` is still
asserted. While ``presetn`` is asserted, ``apb_pready`` is low and no transfer
takes place. An access in the first cycle after ``presetn`` ends completes
normally, with up to two wait states while the ``pclk`` reset synchronizer
releases. ``rst_n`` clears ``OUTPUT_STATUS``, and
``presetn`` alone keeps it, as it keeps every register of the ``clk`` domain.
The specification's section Clocks and resets gives what each reset does to
the other domain.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous assert, deassert synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1 each
     - input handshake
   * - ``in_data``
     - in
     - 32
     - new sample {I, Q}
   * - ``in_tag``
     - in
     - 6
     - {frame_start, firing_start, line[3:0]}
   * - ``out_valid``
     - out
     - 1
     - compounded sample valid, no ready
   * - ``out_data``
     - out
     - 32
     - compounded sample {I, Q}
   * - ``out_tag``
     - out
     - 6
     - tag of the new sample
   * - ``wt_valid``
     - in
     - 1
     - weight pair valid, one cycle a zone
   * - ``wt_data``
     - in
     - 24
     - {w_new, w_stored}

``in_ready`` comes from a register. It is low while ``rst_n`` is asserted,
rises at the first clock edge after the reset ends, and then stays high, so
a sample offered in the first cycle after the reset transfers one cycle
later. The partition ignores ``in_valid`` during reset. A sample accepted at edge t of
the compound half appears with ``out_valid`` high in the cycle after edge
t + L - 1, so that the receiver samples it at edge t + L, where L = R + 26.
The pair of a zone arrives on ``wt_valid`` exactly 24 cycles after the
zone's first sample is accepted (sampled at edge t + 24). A firing start on
``in_tag`` may cut a firing short, and the pair of a compound zone that it
cuts short is then free.
