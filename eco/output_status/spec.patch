--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -186,6 +186,11 @@
      - ``clk``
      - [15:0] firings that beam b's framer has completed, counted when it
        passes on the last sample of a firing (padded firings too), wrapping
+   * - 0x030
+     - ``OUTPUT_STATUS``
+     - read, write 1 to clear
+     - ``clk``
+     - back-pressure at the scan-converter output, fields below
    * - 0x400 to 0x7FC
      - ``WEIGHT[k]``
      - read, write
@@ -196,6 +201,73 @@
 other address reads zero, ignores writes and completes in the ``pclk``
 domain without error. Unused bits read zero.
 
+Output status
+~~~~~~~~~~~~~
+
+``OUTPUT_STATUS`` shows how often the scan converter held the output back and
+how much throughput that cost.
+
+.. list-table::
+   :header-rows: 1
+
+   * - bits
+     - field
+     - content
+   * - [15:0]
+     - stall count
+     - cycles in which ``sc_valid`` is high and ``sc_ready`` low, saturating
+       at 0xFFFF
+   * - [30:16]
+     - wait count
+     - cycles in which all four lanes offer a compound-half sample and
+       admission waits for the merger's buffer to empty, saturating at 0x7FFF
+   * - [31]
+     - stall sticky
+     - set in every cycle counted in [15:0], including cycles after the
+       count has saturated
+
+A cycle is counted at the rising edge of ``clk`` that ends it, from the levels
+just before that edge, in the same way as a transfer.
+
+A cycle is counted in the wait count when all of the following hold in it:
+every lane FIFO holds a sample at its head, the four head samples agree on the
+firing start, they belong to the compound half of their firing (line index 0
+to 7), and the merger's buffer holds at least one beat. Admission then waits
+(BOTEIN-MLTC specification, section Top, flow control). Store-half samples
+need no credit and never wait. With ``sc_ready`` high in every cycle since the
+reset, the buffer is never written and the wait count stays at zero.
+
+You can check the wait count at the ports. While all four lanes offer whole
+firings back to back and in step, with ``bf_valid`` high on every lane in every
+cycle from the first firing start, a cycle is counted in the wait count
+exactly when ``bf_ready`` is low two cycles later. ``bf_ready`` then falls and
+rises on all four lanes together.
+
+Under the same traffic, a single stall of N cycles that begins with the buffer
+empty adds max(N, L + 7) + L + 2 to the wait count, where L = R + 26 is the
+partition latency in ``CONFIG``. At R = 14 this is 89 for any N up to 47 and
+N + 42 above. Counting starts two cycles after the first stall cycle. Let b be
+the beat held at the port in the first stall cycle, numbered 0 to 2047 within
+its firing. The formula holds while b + L + 8 is at most 2047 (b at most 1999
+at R = 14). A stall at a later beat adds nothing unless it lasts into the next
+firing's compound half, because the buffer drains while store-half samples
+are admitted. The buffer is empty at the start of a stall whose beat b comes
+at least L + 8 beats after the beat held in the previous stall.
+
+Writing ``OUTPUT_STATUS`` with bit 31 set clears all three fields at the
+``clk`` edge at which the ``clk`` side serves the write, and a write with bit
+31 low has no effect. The address is decoded exactly (``apb_paddr[11:2]`` =
+0x0C), so 0x034 to 0x03C remain unused addresses that read zero.
+
+A read returns the value that the register holds just before the ``clk`` edge
+at which the ``clk`` side serves the request. It includes every cycle counted
+at an earlier edge and no cycle counted at that edge or later. That edge
+comes more than three ``clk`` periods after the ``pclk`` edge that samples the
+setup phase, and more than three ``pclk`` periods before the ``pclk`` edge at
+which ``apb_pready`` is sampled high. During a stall that lasts through the
+access, the stall count that you read therefore lies between the counts at
+those two bounds.
+
 Where requests meet
 -------------------
 
@@ -224,6 +296,11 @@
      - clear and a new error in one cycle
      - The clear acts first, then the error is counted: the count reads 1
        and the sticky bit is set.
+   * - ``OUTPUT_STATUS``
+     - clear and a counted cycle in one cycle
+     - The clear acts first, then the cycle is counted. After a stall cycle
+       the stall count reads 1 and the sticky bit is set, and after a wait
+       cycle the wait count reads 1.
    * - ``clk`` crossing
      - APB access and ``rst_n``
      - An access while the ``clk`` domain is in reset completes with
@@ -248,8 +325,10 @@
 those two cycles still completes with ``apb_pslverr``. While ``presetn`` is
 asserted, ``apb_pready`` is low and no transfer takes place. An access in the
 first cycle after ``presetn`` ends completes normally, with up to two wait
-states while the ``pclk`` reset synchronizer releases. The specification's section Clocks and resets gives what each reset
-does to the other domain.
+states while the ``pclk`` reset synchronizer releases. ``rst_n`` clears
+``OUTPUT_STATUS``, and ``presetn`` alone keeps it, as it keeps every register
+of the ``clk`` domain. The specification's section Clocks and resets gives
+what each reset does to the other domain.
 
 Partition ports
 ---------------
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -278,6 +278,21 @@
 partition pins, and from the partition pins to the merger, so the four outputs
 meet the merger aligned. The merger checks that the four tags of a beat agree.
 
+Output status
+   ``mltc_status`` keeps the two counters and the sticky bit of
+   ``OUTPUT_STATUS`` in the ``clk`` domain, beside the error and firing
+   counters. The stall count and the sticky bit follow ``sc_valid`` and
+   ``sc_ready`` at the output port. The wait count is formed from the join's
+   ports: a cycle counts when all four FIFO heads are valid and agree on the
+   firing start and the join does not pop them. The join then holds a
+   compound-half sample back because the merger's ``credit`` is low, so the
+   wait count is the throughput that back-pressure cost. The join and the
+   merger themselves are unchanged. The stall count saturates at 0xFFFF
+   (about 0.57 ms of stall) and the wait count at 0x7FFF. The register port
+   decodes 0x030 exactly and passes the clear on, and the APB slave sends the
+   access to the ``clk`` domain. No register on the data path changes, so
+   latency, throughput and beat order stay as above.
+
 Clocks and resets
 -----------------
 
@@ -306,12 +321,13 @@
    * - reset
      - effect
    * - ``rst_n`` alone
-     - Framers, FIFOs, partitions, merger, error and firing counters are
-       cleared. ``bf_ready`` and ``sc_valid`` are low. The stored-lines flag is
-       cleared, so the next firing has no partner. The weight table keeps its
-       contents. An APB access to the ``clk`` domain completes with
-       ``apb_pslverr`` and no effect; one that the reset interrupts completes
-       with ``apb_pslverr``, and its write may or may not have taken effect.
+     - Framers, FIFOs, partitions, merger, error and firing counters and
+       ``OUTPUT_STATUS`` are cleared. ``bf_ready`` and ``sc_valid`` are low.
+       The stored-lines flag is cleared, so the next firing has no partner.
+       The weight table keeps its contents. An APB access to the ``clk``
+       domain completes with ``apb_pslverr`` and no effect; one that the reset
+       interrupts completes with ``apb_pslverr``, and its write may or may not
+       have taken effect.
        After the reset the framers resynchronize.
    * - ``presetn`` alone
      - The APB slave is cleared and takes no transfer (``apb_pready`` low).
