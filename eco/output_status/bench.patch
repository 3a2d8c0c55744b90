--- a/designs/mltc_top.json
+++ b/designs/mltc_top.json
@@ -72,7 +72,8 @@
       "+test=framing",
       "+test=reverse",
       "+test=reset_clk",
-      "+test=reset_apb"
+      "+test=reset_apb",
+      "+test=output_status"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/mltc_top_tb.sv
+++ b/tb/mltc_top_tb.sv
@@ -19,6 +19,9 @@
   localparam int PROGRESS_TIMEOUT = 20000;
   localparam int APB_TIMEOUT = 1000;
   localparam int MAX_ERRORS = 10;
+  localparam int STALL_LIMIT = 16'hFFFF;
+  localparam int HOLD_LIMIT = 15'h7FFF;
+  localparam int TRACE_DEPTH = 1024;
   localparam realtime PCLK_PERIOD = 25.0ns;
   localparam realtime RUN_LIMIT = 8ms;
 
@@ -29,6 +32,7 @@
   localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
   localparam logic [11:0] ERROR_ADDRESS = 12'h010;
   localparam logic [11:0] FIRINGS_ADDRESS = 12'h020;
+  localparam logic [11:0] OUTPUT_ADDRESS = 12'h030;
   localparam logic [11:0] WEIGHT_ADDRESS = 12'h400;
 
   // Ports
@@ -125,8 +129,22 @@
   longint segment_start = 0;
   int output_wait_cycles = 0;
   int lane_wait_cycles [LANES] = '{default: 0};
+  longint stall_until = 0;
   event cycle_done;
 
+  // OUTPUT_STATUS reference
+  int status_stalls = 0;
+  int status_waits [LANES] = '{default: 0};
+  bit status_waits_exact = 1'b1;
+  bit segment_feeding = 1'b0;
+  int stall_trace [TRACE_DEPTH];
+  int hold_trace [TRACE_DEPTH];
+  realtime edge_trace [TRACE_DEPTH];
+  int beam_latency = 40;
+  int serve_cycles = -1;
+  int status_pass = 0;
+  longint firing_start_waits [$];
+
   // Checker state
   int beat_index = 0;
   int beat_expected = 0;
@@ -163,6 +181,10 @@
   int resets_seen = 0;
   int resets_while_waiting = 0;
   int interrupted_word = -1;
+  longint access_cycle = 0;
+  realtime access_time = 0;
+  realtime ready_time = 0;
+  event access_started;
 
   // Print the first failure only, because other processes may still run in the time step of $finish
   function automatic void fail(input string reason);
@@ -284,6 +306,7 @@
     if (start) begin
       firing_beat = 1;
       firing_start_cycles.push_back(cycle);
+      firing_start_waits.push_back(lane_wait_cycles[0]);
     end else begin
       firing_beat++;
     end
@@ -324,6 +347,19 @@
     for (int lane = 0; lane < LANES; lane++)
       if (!clk_reset_hit && bf_valid[lane] && !ready_seen[lane]) lane_wait_cycles[lane]++;
 
+    // Follow OUTPUT_STATUS
+    if (clk_reset_hit) begin
+      status_stalls = 0;
+      status_waits = '{default: 0};
+    end else begin
+      if (sc_valid_seen && !sc_ready) status_stalls++;
+      for (int lane = 0; lane < LANES; lane++)
+        if (segment_feeding && bf_valid[lane] && !ready_seen[lane]) status_waits[lane]++;
+    end
+    stall_trace[cycle % TRACE_DEPTH] = status_stalls;
+    hold_trace[cycle % TRACE_DEPTH] = status_holds();
+    edge_trace[cycle % TRACE_DEPTH] = $realtime;
+
     // Count lane transfers
     valid_next = bf_valid;
     data_next = bf_data;
@@ -365,7 +401,9 @@
 
     // Stall the output
     output_random = shuffle(output_random);
-    if (output_hold_left > 0) begin
+    if (cycle < stall_until) begin
+      sc_ready <= 1'b0;
+    end else if (output_hold_left > 0) begin
       output_hold_left--;
       sc_ready <= 1'b0;
     end else if (output_stall_left > 0) begin
@@ -383,7 +421,8 @@
     end
 
     // Watch for progress
-    if (progress || !feeding || (lanes_done() && beat_index >= beat_expected)) last_progress = cycle;
+    if (progress || !feeding || cycle < stall_until || (lanes_done() && beat_index >= beat_expected))
+      last_progress = cycle;
     if (cycle - last_progress > PROGRESS_TIMEOUT)
       fail($sformatf("watchdog: segment %0d stuck for %0d cycles, lane samples %0d %0d %0d %0d, beats %0d of %0d",
                      segment_now, PROGRESS_TIMEOUT, lane_index[0], lane_index[1], lane_index[2], lane_index[3],
@@ -439,7 +478,7 @@
     @(posedge pclk);
     apb_paddr <= address;
     apb_pwrite <= write;
-    apb_pwdata <= write ? write_data : '0;
+    apb_pwdata <= write_data;
     apb_psel <= 1'b1;
     apb_penable <= 1'b0;
     apb_phase = 1;
@@ -448,6 +487,9 @@
     @(posedge pclk);
     apb_penable <= 1'b1;
     apb_phase = 2;
+    access_cycle = cycle;
+    access_time = $realtime;
+    -> access_started;
 
     // Wait for apb_pready
     forever begin
@@ -459,6 +501,7 @@
       if (pready_seen) begin
         read_data = prdata_seen;
         error = pslverr_seen;
+        ready_time = $realtime;
         break;
       end
       waits++;
@@ -634,7 +677,7 @@
     int waits;
     bit aborted;
     int words [8] = '{0, 1, 2, 127, 128, 170, 254, 255};
-    logic [11:0] unused [4] = '{12'h008, 12'h030, 12'h800, 12'hC04};
+    logic [11:0] unused [4] = '{12'h008, 12'h034, 12'h800, 12'hC04};
 
     // Write every table word
     note($sformatf("writing %0d table words", TABLE_WORDS));
@@ -652,6 +695,7 @@
     if (data[7:0] < 11 || data[7:0] > 16 || data[15:8] != data[7:0] + 8'd26 || data[31:16] != '0)
       report_error($sformatf("CONFIG reads %h", data));
     note($sformatf("ID and CONFIG read, rotator stages %0d, partition latency %0d", data[7:0], data[15:8]));
+    beam_latency = int'(data[15:8]);
 
     // Check that unused addresses read zero and ignore writes
     foreach (unused[index]) begin
@@ -797,6 +841,7 @@
     apb_active = 1'b0;
     note($sformatf("presetn asserted alone at lane-0 sample %0d", lane_index[0]));
     apb_expect_released(ID_ADDRESS, IDENTIFICATION, "ID after presetn");
+    expect_output_status("after presetn");
 
     // Reset it again during a weight write
     while (lane_index[0] < write_at) @(cycle_done);
@@ -847,6 +892,7 @@
     clk_cycles(8);
     apb_expect(weight_address(WORD), weights_now[WORD], "WEIGHT after the rst_n pulse");
     for (int index = 0; index < 8; index++) apb_expect(status_address(index), '0, status_name(index));
+    apb_expect(OUTPUT_ADDRESS, '0, "OUTPUT_STATUS after the rst_n pulse");
   endtask
 
   // Release rst_n in function and in test mode, and count the cycles until every bf_ready is high. The
@@ -932,9 +978,7 @@
   // Run one segment
   int total_beats = 0;
 
-  task automatic run_segment(input int segment);
-    logic [31:0] cut;
-    cut = meta[1 + 4 * segment];
+  task automatic run_segment(input int segment, input logic [31:0] cut);
     load_segment(segment);
     if (meta[2 + 4 * segment] > beat_file_count)
       fail($sformatf("segment %0d expects %0d beats, its file holds %0d", segment, meta[2 + 4 * segment],
@@ -947,6 +991,7 @@
     beat_index = 0;
     firing_beat = 0;
     firing_start_cycles.delete();
+    firing_start_waits.delete();
     for (int lane = 0; lane < LANES; lane++) begin
       lane_index[lane] = 0;
       lane_limit[lane] = (cut !== UNCHECKED && int'(cut) < lane_count[lane]) ? int'(cut) : lane_count[lane];
@@ -963,12 +1008,15 @@
     note($sformatf("segment %0d, lane samples %0d %0d %0d %0d, %0d beats expected", segment,
                    lane_limit[0], lane_limit[1], lane_limit[2], lane_limit[3], beat_expected));
     feeding = 1'b1;
+    segment_feeding = 1'b1;
 
     fork
       finish_traffic(segment, cut);
       if (segment == 0 && rewrite_count > 0) apply_rewrites();
       if (test == "reset_apb" && segment == 0) preset_during_traffic();
+      if (test == "output_status") output_status_steps();
     join
+    segment_feeding = 1'b0;
     total_beats += beat_index;
   endtask
 
@@ -1040,17 +1088,361 @@
     if (worst != FIRING_CYCLES) report_error($sformatf("firing period %0d cycles, expected %0d", worst, FIRING_CYCLES));
   endtask
 
+  // Predict OUTPUT_STATUS. While the lanes offer a sample in every cycle, a cycle counted in [30:16] shows as
+  // bf_ready low two cycles later, so the lane waits stand in for the hold count. A lane held back by the bench
+  // waits less than the others, and its count is the one that matches. Framing faults pad and drop samples, so
+  // the skew and framing runs check [30:16] only while no stall has been counted.
+  function automatic int status_holds();
+    int holds;
+    holds = status_waits[0];
+    for (int lane = 1; lane < LANES; lane++)
+      if (status_waits[lane] < holds) holds = status_waits[lane];
+    return holds;
+  endfunction
+
+  function automatic logic [31:0] output_expected();
+    int stalls;
+    int holds;
+    stalls = status_stalls > STALL_LIMIT ? STALL_LIMIT : status_stalls;
+    holds = !status_waits_exact ? 0 : status_holds() > HOLD_LIMIT ? HOLD_LIMIT : status_holds();
+    return {status_stalls != 0, 15'(holds), 16'(stalls)};
+  endfunction
+
+  function automatic void compare_output(input logic [31:0] data, input string name);
+    logic [31:0] expected;
+    expected = output_expected();
+    if (!status_waits_exact && status_stalls != 0) begin
+      data[30:16] = '0;
+      expected[30:16] = '0;
+    end
+    if (data !== expected) report_error($sformatf("OUTPUT_STATUS %s: expected %h, got %h", name, expected, data));
+  endfunction
+
+  // Read OUTPUT_STATUS while nothing that it counts is under way
+  task automatic expect_output_status(input string name);
+    logic [31:0] data;
+    apb_read(OUTPUT_ADDRESS, data);
+    compare_output(data, name);
+    note($sformatf("OUTPUT_STATUS %s: %h, %0d stall cycles, %0d hold cycles", name, data, data[15:0],
+                   data[30:16]));
+  endtask
+
+  task automatic clear_output_status();
+    apb_write(OUTPUT_ADDRESS, STICKY);
+    status_stalls = 0;
+    status_waits = '{default: 0};
+  endtask
+
+  // Clear OUTPUT_STATUS after the traffic
+  task automatic check_output_clear();
+    expect_output_status("after the traffic");
+    apb_write(OUTPUT_ADDRESS, 32'h7FFF_FFFF);
+    expect_output_status("after a write without bit 31");
+    clear_output_status();
+    expect_output_status("after a clear");
+  endtask
+
+  task automatic wait_beat(input int beat);
+    while (beat_index < beat && !stopped) @(cycle_done);
+  endtask
+
+  task automatic stall_output(input int length);
+    stall_until = cycle + length + 1;
+    while (cycle < stall_until) @(cycle_done);
+  endtask
+
+  // Compare the hold after a single stall of N cycles with max(N, L + 7) + L + 2
+  function automatic void check_hold_length(input int length, input int holds);
+    int expected;
+    expected = (length > beam_latency + 7 ? length : beam_latency + 7) + beam_latency + 2;
+    if (holds != expected)
+      report_error($sformatf("a %0d-cycle stall held admission for %0d cycles, expected %0d", length, holds,
+                             expected));
+  endfunction
+
+  // Stall the output once in the compound half of a firing, optionally with lane 2 held back just before
+  task automatic stall_in_firing(input int firing, input int length, input int lane_pause = 0);
+    int stalls_before;
+    int holds_before;
+    wait_beat(FIRING_BEATS * firing + 300);
+    stalls_before = status_stalls;
+    holds_before = status_holds();
+    if (lane_pause > 0) begin
+      stalled_lane_left = lane_pause;
+      clk_cycles(20);
+    end
+    stall_output(length);
+
+    // Read once the buffered beats have left and the lanes flow again
+    wait_beat(FIRING_BEATS * firing + 700);
+    note($sformatf("a %0d-cycle stall in firing %0d held admission for %0d cycles", status_stalls - stalls_before,
+                   firing, status_holds() - holds_before));
+    if (lane_pause == 0) check_hold_length(length, status_holds() - holds_before);
+    expect_output_status($sformatf("after a %0d-cycle stall", length));
+  endtask
+
+  // Assert presetn alone during a stall, and read OUTPUT_STATUS in the first pclk cycle after it ends
+  task automatic preset_during_stall(input int firing);
+    logic [31:0] data;
+    logic error;
+    int waits;
+    bit aborted;
+    int holds_before;
+    wait_beat(FIRING_BEATS * firing + 300);
+    holds_before = status_holds();
+    stall_until = cycle + 201;
+    clk_cycles(20);
+    apb_lock();
+    @(posedge pclk);
+    #1ns presetn = 1'b0;
+    wait_beat(FIRING_BEATS * firing + 700);
+    check_hold_length(200, status_holds() - holds_before);
+    @(posedge pclk);
+    #1ns presetn = 1'b1;
+    apb_active = 1'b0;
+    apb_access(1'b0, OUTPUT_ADDRESS, '0, data, error, waits, aborted);
+    if (error) report_error("OUTPUT_STATUS read in the first pclk cycle after presetn returned apb_pslverr");
+    compare_output(data, "in the first pclk cycle after presetn");
+    note($sformatf("presetn asserted alone during a stall, OUTPUT_STATUS %h after %0d wait cycles", data, waits));
+  endtask
+
+  // Access the neighbours of OUTPUT_STATUS and write it without bit 31, then clear it
+  task automatic write_near_output(input int firing);
+    logic [31:0] data;
+    logic error;
+    int waits;
+    bit aborted;
+    logic [11:0] unused [8] = '{12'h034, 12'h038, 12'h03C, 12'h070, 12'h0B0, 12'h130, 12'h230, 12'h830};
+    wait_beat(FIRING_BEATS * firing + 200);
+    apb_read(OUTPUT_ADDRESS, data);
+    compare_output(data, "before the writes");
+    if (data[15:0] == '0 || data[30:16] == '0) report_error($sformatf("OUTPUT_STATUS %h has an empty field", data));
+    apb_expect(OUTPUT_ADDRESS | 12'h003, data, "OUTPUT_STATUS at byte offset 3");
+
+    // Write ones to the addresses that differ from it in one bit
+    foreach (unused[index]) begin
+      apb_expect_local(1'b1, unused[index], '0, "unused address");
+      apb_expect_local(1'b0, unused[index], '0, "unused address");
+    end
+
+    // Write it without bit 31, clear every ERROR_b and read it with apb_pwdata set
+    apb_write(OUTPUT_ADDRESS, 32'h7FFF_FFFF);
+    for (int beam = 0; beam < LANES; beam++) apb_write(ERROR_ADDRESS + 12'(4 * beam), STICKY);
+    apb_access(1'b0, OUTPUT_ADDRESS, 32'hFFFF_FFFF, data, error, waits, aborted);
+    compare_output(data, "after writes elsewhere and without bit 31");
+    expect_output_status("after a read with apb_pwdata set");
+
+    clear_output_status();
+    expect_output_status("after a clear during traffic");
+  endtask
+
+  // Clear OUTPUT_STATUS in the last cycle of a stall near the end of the compound half, where admission has
+  // reached the store half and nothing holds. A read during the stall finds the clk edge that serves an access.
+  // The write starts 16 pclk cycles later, when the clocks are back in phase within 16 ps, so the clk side
+  // serves it the same number of clk cycles after its setup phase.
+  task automatic clear_in_stall_cycle();
+    localparam int SPACING = 16;
+    logic [31:0] data;
+    logic error;
+    int waits;
+    bit aborted;
+    longint read_cycle;
+    realtime read_time;
+    longint served;
+    longint clear_cycle;
+    int holds_before;
+
+    // Start a long stall and read during it
+    wait_beat(beat_expected - 8);
+    holds_before = status_holds();
+    stall_until = cycle + 100000;
+    clk_cycles(20);
+    apb_access(1'b0, OUTPUT_ADDRESS, '0, data, error, waits, aborted);
+    read_cycle = access_cycle;
+    read_time = access_time;
+
+    // Find the edge that served it, the first whose own count the read left out
+    served = -1;
+    for (longint past = cycle; past > cycle - TRACE_DEPTH + 1 && served < 0; past--)
+      if (stall_trace[past % TRACE_DEPTH] == int'(data[15:0])) served = past + 1;
+    if (error || served < 0 || cycle >= stall_until) begin
+      report_error($sformatf("OUTPUT_STATUS read during a stall gave %h, apb_pslverr %b, matching no cycle", data,
+                             error));
+      stall_until = 0;
+      return;
+    end
+    serve_cycles = int'(served - read_cycle);
+    if (serve_cycles < 4 || edge_trace[served % TRACE_DEPTH] >= ready_time - 3 * PCLK_PERIOD)
+      report_error($sformatf("read served %0d clk cycles after its setup phase, %0.3f ns before apb_pready",
+                             serve_cycles, ready_time - edge_trace[served % TRACE_DEPTH]));
+
+    // Clear it, ending the stall at the edge of the clear
+    if (read_time + (SPACING - 1) * PCLK_PERIOD - 5ns < $realtime)
+      report_error($sformatf("the read during the stall took %0.3f ns", $realtime - read_time));
+    #(read_time + (SPACING - 1) * PCLK_PERIOD - 5ns - $realtime);
+    fork
+      apb_access(1'b1, OUTPUT_ADDRESS, STICKY, data, error, waits, aborted);
+      begin
+        @(access_started);
+        clear_cycle = served + (access_cycle - read_cycle);
+        stall_until = clear_cycle;
+        if ((access_time - read_time - SPACING * PCLK_PERIOD) ** 2 > 1.0e-6 || clear_cycle <= cycle + 1)
+          report_error($sformatf("clear started %0.3f ns after the read, %0d clk cycles before its clear",
+                                 access_time - read_time, clear_cycle - cycle));
+      end
+    join
+    if (error) report_error("OUTPUT_STATUS clear during a stall returned apb_pslverr");
+    clk_cycles(100);
+
+    // Count what follows the clear, including the stall cycle at its edge
+    status_stalls = status_stalls - stall_trace[(clear_cycle - 1) % TRACE_DEPTH];
+    if (status_stalls != 1 || status_holds() != holds_before)
+      report_error($sformatf("the clear test ended with %0d stall cycles after the clear and %0d lane waits",
+                             status_stalls, status_holds() - holds_before));
+    status_waits = '{default: 0};
+    note($sformatf("read and clear served %0d clk cycles after their setup phase", serve_cycles));
+    expect_output_status("after a clear in the last stall cycle");
+  endtask
+
+  // Clear OUTPUT_STATUS while admission still waits after a one-cycle stall, using the serving delay that the
+  // clear test measured. The holds counted from the clear edge on are the lane waits from two cycles after it.
+  task automatic clear_in_hold();
+    logic [31:0] data;
+    logic error;
+    int waits;
+    bit aborted;
+    longint clear_cycle;
+    int holds_after;
+    wait_beat(300);
+    stall_output(1);
+    fork
+      apb_access(1'b1, OUTPUT_ADDRESS, STICKY, data, error, waits, aborted);
+      begin
+        @(access_started);
+        clear_cycle = access_cycle + serve_cycles;
+      end
+    join
+    wait_beat(700);
+    if (serve_cycles < 0 || stall_trace[(clear_cycle - 1) % TRACE_DEPTH] != status_stalls
+        || hold_trace[(clear_cycle + 1) % TRACE_DEPTH] == hold_trace[(clear_cycle + 2) % TRACE_DEPTH]) begin
+      report_error($sformatf("the clear at cycle %0d missed the hold after a one-cycle stall", clear_cycle));
+    end else begin
+      holds_after = status_holds() - hold_trace[(clear_cycle + 1) % TRACE_DEPTH];
+      status_stalls = 0;
+      status_waits = '{default: holds_after};
+      expect_output_status("after a clear during a hold");
+    end
+    clear_output_status();
+  endtask
+
+  // Check that each firing took 4,096 cycles plus the cycles in which admission waited
+  task automatic check_firing_holds();
+    int period;
+    int waits;
+    for (int index = 1; index < firing_start_cycles.size(); index++) begin
+      period = int'(firing_start_cycles[index] - firing_start_cycles[index - 1]);
+      waits = int'(firing_start_waits[index] - firing_start_waits[index - 1]);
+      if (period != FIRING_CYCLES + waits)
+        report_error($sformatf("firing %0d took %0d cycles with %0d lane waits", index - 1, period, waits));
+    end
+    note($sformatf("%0d firing periods match the lane waits", firing_start_cycles.size() - 1));
+  endtask
+
+  // Stall past both saturation points, reading once when only [30:16] has saturated
+  task automatic saturate_output_status();
+    localparam int LENGTH = 65600;
+    logic [31:0] data;
+    int stalls_before;
+    wait_beat(FIRING_BEATS + 300);
+    stall_until = cycle + LENGTH + 1;
+    while (status_stalls < 40000) @(cycle_done);
+    stalls_before = status_stalls;
+    apb_read(OUTPUT_ADDRESS, data);
+    if (data[31:16] !== 16'hFFFF || int'(data[15:0]) < stalls_before || int'(data[15:0]) > status_stalls)
+      report_error($sformatf("OUTPUT_STATUS during a long stall: expected FFFF and %0d to %0d, got %h",
+                             stalls_before, status_stalls, data));
+    note($sformatf("OUTPUT_STATUS %h after %0d stall cycles", data, stalls_before));
+    while (cycle < stall_until) @(cycle_done);
+
+    wait_beat(FIRING_BEATS + 700);
+    expect_output_status($sformatf("after a %0d-cycle stall", LENGTH));
+    apb_write(OUTPUT_ADDRESS, 32'h7FFF_FFFF);
+    expect_output_status("saturated, after a write without bit 31");
+  endtask
+
+  task automatic output_status_steps();
+    if (status_pass == 0) begin
+      wait_beat(1000);
+      expect_output_status("during traffic with sc_ready high");
+      wait_beat(1800);
+      expect_output_status("during traffic with sc_ready high");
+      wait_beat(FIRING_BEATS);
+      stall_output(100);
+      expect_output_status("after sc_ready low in the store half, with sc_valid low");
+      stall_in_firing(1, 1);
+      stall_in_firing(2, 30);
+      stall_in_firing(3, 300);
+      preset_during_stall(4);
+      write_near_output(5);
+      stall_in_firing(6, 100, 60);
+      clear_in_stall_cycle();
+    end else begin
+      clear_in_hold();
+      saturate_output_status();
+    end
+  endtask
+
+  // Access OUTPUT_STATUS while rst_n is held and in the first pclk cycle after it
+  task automatic release_with_output_access(input string name);
+    logic [31:0] data;
+    logic error;
+    int waits;
+    bit aborted;
+    clk_cycles(RESET_CYCLES);
+    apb_access(1'b1, OUTPUT_ADDRESS, STICKY, data, error, waits, aborted);
+    if (!error) report_error("OUTPUT_STATUS write during rst_n finished without apb_pslverr");
+    apb_access(1'b0, OUTPUT_ADDRESS, '0, data, error, waits, aborted);
+    if (!error) report_error("OUTPUT_STATUS read during rst_n finished without apb_pslverr");
+
+    @(posedge pclk);
+    #(PCLK_PERIOD - 3ns) rst_n = 1'b1;
+    apb_access(1'b0, OUTPUT_ADDRESS, '0, data, error, waits, aborted);
+    if (!error && data !== '0) report_error($sformatf("OUTPUT_STATUS after %s: expected 0, got %h", name, data));
+    note($sformatf("OUTPUT_STATUS read in the first pclk cycle after %s: %h, apb_pslverr %b", name, data, error));
+    expect_output_status($sformatf("after %s", name));
+    clk_cycles(IDLE_AFTER_RESET);
+  endtask
+
+  // Run the workload twice: single stalls, presetn and clears, then a saturating stall cut short by rst_n
+  task automatic run_output_status();
+    localparam int CUT = FIRING_CYCLES + 1500;
+    status_pass = 0;
+    run_segment(0, UNCHECKED);
+    check_status(0);
+    expect_output_status("after the segment");
+    check_firing_holds();
+
+    @(cycle_done);
+    #1ns rst_n = 1'b0;
+    release_with_output_access("rst_n after the traffic");
+
+    status_pass = 1;
+    run_segment(0, CUT);
+    release_with_output_access("rst_n in mid-traffic");
+  endtask
+
   // Sequence
   initial begin
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", clk_period));
-    case_path = {"tests/cases/top/", test};
+    case_path = {"tests/cases/top/", test == "output_status" ? "workload" : test};
     lane_gaps = test == "skew";
     lane_gap_percent = lane_gaps ? 25 : 0;
     output_stalls = test == "stalls" || test == "framing";
     output_random = (seed + 7) * 32'h2545_F491;
     whole_firings = test != "framing";
+    status_waits_exact = test != "skew" && test != "framing";
     note($sformatf("clk period %0.3f ns, seed %0d", clk_period, seed));
 
     // Prepare the block
@@ -1060,11 +1452,15 @@
     load_table();
 
     // Run the segments
-    for (int segment = 0; segment < segments; segment++) begin
-      if (segment > 0) reset_between_segments(segment);
-      run_segment(segment);
-      if (meta[1 + 4 * segment] === UNCHECKED) check_status(segment);
-      if (test == "workload" && segment == 0) report_firing_cycles();
+    if (test == "output_status") begin
+      run_output_status();
+    end else begin
+      for (int segment = 0; segment < segments; segment++) begin
+        if (segment > 0) reset_between_segments(segment);
+        run_segment(segment, meta[1 + 4 * segment]);
+        if (meta[1 + 4 * segment] === UNCHECKED) check_status(segment);
+        if (test == "workload" && segment == 0) report_firing_cycles();
+      end
     end
 
     // Check the registers after the traffic
@@ -1075,6 +1471,7 @@
       clk_cycles(4);
     end
     check_error_clear();
+    check_output_clear();
     for (int index = 0; index < rewrite_count; index++) begin
       int word;
       word = int'(rewrites[index][39:32]);
