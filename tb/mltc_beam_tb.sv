// mltc_beam testbench

module mltc_beam_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = mltc_pkg::ROTATOR_STAGES + 26;
  localparam int LATENCY_LIMIT = 42;
  localparam int WEIGHT_DELAY = 24;
  localparam int ZONE_SAMPLES = 16;
  localparam int FIRING_SAMPLES = 4096;
  localparam int COMPOUND_SAMPLES = FIRING_SAMPLES / 2;
  localparam int MAX_INPUTS = 1 << 17;
  localparam int MAX_ZONES = MAX_INPUTS / ZONE_SAMPLES;
  localparam int MAX_OUTPUTS = MAX_INPUTS / 2;
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = LATENCY_LIMIT + WEIGHT_DELAY + 8;
  localparam int HISTORY = 64;
  localparam int ERROR_LIMIT = 10;

  // Partition ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [31:0] in_data = '0;
  logic [5:0] in_tag = '0;
  logic out_valid;
  logic [31:0] out_data;
  logic [5:0] out_tag;
  logic wt_valid = 1'b0;
  logic [23:0] wt_data = '0;

  mltc_beam dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .in_tag   (in_tag),
    .out_valid(out_valid),
    .out_data (out_data),
    .out_tag  (out_tag),
    .wt_valid (wt_valid),
    .wt_data  (wt_data)
  );

  // Clock
  real period_ns = 8.695;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Case data
  string test_name = "";
  string case_root = "tests/cases/beam";
  string case_path = "";
  int seed = 1;
  logic [39:0] input_words [MAX_INPUTS];
  logic [31:0] weight_words [MAX_ZONES];
  logic [39:0] output_words [MAX_OUTPUTS];
  logic [35:0] meta_words [10];
  int input_count = 0;
  int zone_count = 0;
  int output_count = 0;
  int reset_input = -1;
  int reset_zone = 0;
  int reset_output = 0;
  int idle_percent = 0;
  int start_gap = 0;
  int firing_interval = 0;

  // Run state
  int cycle = 0;
  int next_input = 0;
  int stop_input = 0;
  bit holding = 1'b0;
  bit offer_compound = 1'b0;
  int position = 0;
  int zone_index = 0;
  int output_index = 0;
  int restart_input = 0;
  int restart_zone = 0;
  int restart_output = 0;
  int gap_input = -1;
  int gap_left = 0;
  bit in_reset = 1'b0;
  bit started = 1'b0;
  int reset_steps = 0;
  int pending_due [$];
  int pending_zone [$];
  int flight_cycle [$];
  int flight_input [$];
  bit store_seen [HISTORY] = '{default: 1'b0};
  int store_input [HISTORY] = '{default: 0};
  int firing_cycle = -1;
  int firing_cycles = 0;
  int firings = 0;
  int latency_min = 0;
  int latency_max = 0;
  int latency_wrong = 0;
  int outputs_seen = 0;
  int watchdog_cycles = 0;

  // Measured interval, from the start of firing 2 to the start of firing 3
  int interval_first_input = -1;
  int interval_next_input = -1;
  int interval_start_cycle = -1;
  int busy_end_cycle = -1;
  int input_end_cycle = -1;
  int interval_end_cycle = -1;
  realtime interval_start_ns = -1.0;
  realtime busy_end_ns = -1.0;
  realtime input_end_ns = -1.0;
  realtime interval_end_ns = -1.0;

  // Verdict
  int error_count = 0;
  string first_error = "";
  bit finished = 1'b0;

  function automatic void finish_run(string verdict);
    if (finished) return;
    finished = 1'b1;
    $display("%s", verdict);
    $finish;
  endfunction

  function automatic void report_error(string message);
    if (finished) return;
    error_count++;
    if (error_count == 1) first_error = message;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT)
      finish_run($sformatf("BENCH FAIL %s (stopped after %0d errors)", first_error, error_count));
  endfunction

  // Case loading
  function automatic bit file_missing(string name);
    int handle;
    handle = $fopen({case_path, name}, "r");
    if (handle == 0) return 1'b1;
    $fclose(handle);
    return 1'b0;
  endfunction

  task automatic load_case();
    case_path = $sformatf("%s/%s/", case_root, test_name);
    foreach (input_words[index]) input_words[index] = '1;
    foreach (weight_words[index]) weight_words[index] = '1;
    foreach (output_words[index]) output_words[index] = '1;
    foreach (meta_words[index]) meta_words[index] = '1;

    if (file_missing("in.hex") || file_missing("wt.hex") || file_missing("out.hex")
        || file_missing("meta.hex")) begin
      finish_run({"BENCH FAIL case files missing under ", case_path});
      return;
    end
    $readmemh({case_path, "in.hex"}, input_words);
    $readmemh({case_path, "wt.hex"}, weight_words);
    $readmemh({case_path, "out.hex"}, output_words);
    $readmemh({case_path, "meta.hex"}, meta_words);

    // Count the words of each file. The arrays were filled with ones beforehand, and the first word with
    // its top bits set marks the end of a file.
    while (input_count < MAX_INPUTS && input_words[input_count][39:38] == 2'b00) input_count++;
    while (zone_count < MAX_ZONES && weight_words[zone_count][31:24] == 8'h00) zone_count++;
    while (output_count < MAX_OUTPUTS && output_words[output_count][39:38] == 2'b00) output_count++;

    if (meta_words[8][35:32] != 4'h0) begin
      finish_run("BENCH FAIL meta.hex holds fewer than 9 words");
      return;
    end
    if (input_count != int'(meta_words[0][31:0]) || zone_count != int'(meta_words[1][31:0])
        || output_count != int'(meta_words[2][31:0])) begin
      finish_run($sformatf("BENCH FAIL files hold %0d inputs, %0d zones, %0d outputs, meta.hex says %0d, %0d, %0d",
                           input_count, zone_count, output_count, meta_words[0][31:0],
                           meta_words[1][31:0], meta_words[2][31:0]));
      return;
    end
    if (meta_words[6][31:0] != 32'(mltc_pkg::ROTATOR_STAGES)) begin
      finish_run($sformatf("BENCH FAIL cases are for R = %0d, design has R = %0d",
                           meta_words[6][31:0], mltc_pkg::ROTATOR_STAGES));
      return;
    end
    if (meta_words[7][31:0] > 32'd90) begin
      finish_run($sformatf("BENCH FAIL idle percentage %0d is above 90", meta_words[7][31:0]));
      return;
    end

    if (meta_words[8][31:0] > 32'd16) begin
      finish_run($sformatf("BENCH FAIL gap of %0d cycles before a firing start is above 16", meta_words[8][31:0]));
      return;
    end

    // Firing interval, given by interval cases only
    if (meta_words[9][35:32] == 4'h0) begin
      if (meta_words[9][31:0] == 32'd0 || meta_words[9][31:0] > 32'd65536) begin
        finish_run($sformatf("BENCH FAIL firing interval of %0d cycles is outside 1 to 65536", meta_words[9][31:0]));
        return;
      end
      firing_interval = int'(meta_words[9][31:0]);
    end

    idle_percent = int'(meta_words[7][31:0]);
    start_gap = int'(meta_words[8][31:0]);
    if (meta_words[3][31:0] != 32'hFFFF_FFFF) begin
      reset_input = int'(meta_words[3][31:0]);
      reset_zone = int'(meta_words[4][31:0]);
      reset_output = int'(meta_words[5][31:0]);
      if (reset_input > input_count || reset_zone > zone_count || reset_output > output_count) begin
        finish_run($sformatf("BENCH FAIL reset point %0d, %0d, %0d lies beyond the case",
                             reset_input, reset_zone, reset_output));
        return;
      end
    end
  endtask

  // Stimulus drive. Random data goes out on idle cycles to catch a design that ignores in_valid. Interval
  // cases hold the idle inputs at zero instead, so that the activity between firings is the partition's own.
  function automatic void drive_idle();
    in_valid = 1'b0;
    if (firing_interval > 0) begin
      in_data = '0;
      in_tag = '0;
    end else begin
      in_data = $urandom();
      in_tag = 6'($urandom());
    end
  endfunction

  function automatic void offer(int index);
    logic [5:0] tag;
    tag = input_words[index][37:32];
    in_valid = 1'b1;
    in_data = input_words[index][31:0];
    in_tag = tag;
    holding = 1'b1;
    offer_compound = (tag[5] || tag[4]) || position < COMPOUND_SAMPLES;
  endfunction

  // Bubbles ahead of a firing start carry a tag with both start flags low, so that a design which counts
  // them as samples sees a plain mid-firing sample.
  function automatic bit gap_due();
    logic [5:0] tag;
    if (start_gap == 0 || next_input == 0 || next_input >= stop_input) return 1'b0;
    tag = input_words[next_input][37:32];
    if (!(tag[5] || tag[4])) return 1'b0;
    if (gap_input != next_input) begin
      gap_input = next_input;
      gap_left = start_gap;
    end
    if (gap_left == 0) return 1'b0;
    gap_left--;
    return 1'b1;
  endfunction

  // Hold a firing start back until the firing interval has passed since the previous start
  function automatic bit interval_wait();
    logic [5:0] tag;
    if (firing_interval == 0 || firing_cycle < 0 || next_input >= stop_input) return 1'b0;
    tag = input_words[next_input][37:32];
    return (tag[5] || tag[4]) && cycle < firing_cycle + firing_interval;
  endfunction

  function automatic void drive_gap();
    in_valid = 1'b0;
    in_data = $urandom();
    in_tag = {2'b00, 4'($urandom())};
  endfunction

  function automatic void drive_weight();
    if (pending_due.size() > 0 && pending_due[0] == cycle) begin
      wt_valid = 1'b1;
      wt_data = weight_words[pending_zone[0]][23:0];
      void'(pending_due.pop_front());
      void'(pending_zone.pop_front());
    end else begin
      wt_valid = 1'b0;
      wt_data = firing_interval > 0 ? '0 : 24'($urandom());
    end
  endfunction

  // Acceptance bookkeeping
  function automatic void accept();
    int index;
    logic [5:0] tag;
    int slot;
    index = next_input;
    tag = input_words[index][37:32];
    slot = cycle % HISTORY;

    // Restart at a firing start
    if (tag[5] || tag[4]) begin
      position = 0;
      if (firing_cycle >= 0 && cycle - firing_cycle > firing_cycles) firing_cycles = cycle - firing_cycle;
      if (firing_interval > 0 && firing_cycle >= 0 && cycle - firing_cycle != firing_interval)
        report_error($sformatf("firing %0d starts %0d cycles after the previous one, expected %0d", firings + 1,
                               cycle - firing_cycle, firing_interval));
      firing_cycle = cycle;
      firings++;
      if (tag[5]) $display("cycle %0d: firing %0d starts at input %0d with frame_start", cycle, firings, index);
      else $display("cycle %0d: firing %0d starts at input %0d", cycle, firings, index);

      // Mark the measured interval
      if (firing_interval > 0 && firings == 2) begin
        interval_first_input = index;
        interval_start_cycle = cycle;
      end
      if (firing_interval > 0 && firings == 3) begin
        interval_next_input = index;
        interval_end_cycle = cycle;
      end
    end

    // Mark firing 2's last accepted sample
    if (firing_interval > 0 && firings == 2) input_end_cycle = cycle;

    // Schedule the zone's pair
    if (position % ZONE_SAMPLES == 0) begin
      if (zone_index >= zone_count) begin
        report_error($sformatf("input %0d starts zone %0d, wt.hex holds %0d pairs", index, zone_index,
                               zone_count));
      end else begin
        pending_due.push_back(cycle + WEIGHT_DELAY);
        pending_zone.push_back(zone_index);
      end
      zone_index++;
    end

    // Track compound samples
    if (position < COMPOUND_SAMPLES) begin
      flight_cycle.push_back(cycle);
      flight_input.push_back(index);
    end else begin
      store_seen[slot] = 1'b1;
      store_input[slot] = index;
    end

    position = (position + 1) % FIRING_SAMPLES;
    next_input++;
    holding = 1'b0;
  endfunction

  // Output checks
  function automatic void check_output();
    int source;
    int latency;
    int slot;
    logic [39:0] expected;
    if (!out_valid) return;

    // Catch store-half outputs
    slot = (cycle + HISTORY - LATENCY) % HISTORY;
    if ((flight_cycle.size() == 0 || cycle - flight_cycle[0] < LATENCY) && store_seen[slot]) begin
      report_error($sformatf("store-half input %0d produced an output", store_input[slot]));
      return;
    end
    if (flight_cycle.size() == 0) begin
      report_error($sformatf("output with no compound sample in flight, tag %02h data %08h", out_tag, out_data));
      return;
    end

    // Pair with the oldest in flight
    latency = cycle - flight_cycle.pop_front();
    source = flight_input.pop_front();
    if (outputs_seen == 0 || latency < latency_min) latency_min = latency;
    if (outputs_seen == 0 || latency > latency_max) latency_max = latency;
    outputs_seen++;
    if (interval_first_input >= 0 && source >= interval_first_input
        && (interval_next_input < 0 || source < interval_next_input))
      busy_end_cycle = cycle;
    if (latency != LATENCY && latency != latency_wrong) begin
      latency_wrong = latency;
      report_error($sformatf("output %0d (input %0d) has latency %0d, expected R + 26 = %0d", output_index, source,
                             latency, LATENCY));
    end

    // Compare tag and data
    if (output_index >= output_count) begin
      report_error($sformatf("output %0d (input %0d) is beyond the %0d outputs of out.hex", output_index,
                             source, output_count));
    end else begin
      expected = output_words[output_index];
      if ({out_tag, out_data} !== expected[37:0])
        report_error($sformatf("output %0d (input %0d): expected tag %02h data %08h, got tag %02h data %08h",
                               output_index, source, expected[37:32], expected[31:0], out_tag, out_data));
    end
    output_index++;
  endfunction

  function automatic void check_overdue();
    while (flight_cycle.size() > 0 && cycle - flight_cycle[0] > LATENCY_LIMIT) begin
      report_error($sformatf("input %0d gave no output %0d cycles after acceptance (output %0d)",
                             flight_input[0], LATENCY_LIMIT, output_index));
      void'(flight_cycle.pop_front());
      void'(flight_input.pop_front());
      output_index++;
    end
  endfunction

  // Cycle step in reset
  function automatic void reset_step();
    if (!in_reset) begin
      in_reset = 1'b1;
      started = 1'b1;
      reset_steps = 0;

      // Check the segment before reset
      if (output_index > restart_output)
        report_error($sformatf("%0d outputs seen before the reset, out.hex segment ends at %0d", output_index,
                               restart_output));
      else if (output_index + flight_cycle.size() != restart_output)
        report_error($sformatf("%0d outputs seen and %0d in flight at the reset, meta.hex expects %0d",
                               output_index, flight_cycle.size(), restart_output));
      if (zone_index != restart_zone)
        report_error($sformatf("%0d zones started before the reset, meta.hex expects %0d", zone_index,
                               restart_zone));

      // Drop everything in flight
      flight_cycle.delete();
      flight_input.delete();
      pending_due.delete();
      pending_zone.delete();
      foreach (store_seen[index]) store_seen[index] = 1'b0;
      position = 0;
      firing_cycle = -1;
      next_input = restart_input;
      zone_index = restart_zone;
      output_index = restart_output;
    end
    reset_steps++;

    // Offer the restart sample during the second half of the reset. The partition must ignore it until
    // rst_n is released, and it then stands offered in the first cycle after the reset.
    if (!holding) begin
      if (reset_steps > RESET_CYCLES / 2 && next_input < input_count) offer(next_input);
      else drive_idle();
    end
    wt_valid = 1'b0;
    wt_data = 24'($urandom());
  endfunction

  // Cycle step, taken at the falling edge ahead of rising edge number cycle. The bench samples and drives
  // only at falling edges to avoid races with the design's flops.
  function automatic void step();
    bit ready;
    cycle++;
    ready = in_ready;
    store_seen[cycle % HISTORY] = 1'b0;

    if (!rst_n) begin
      reset_step();
      return;
    end
    in_reset = 1'b0;

    check_output();

    // Offer a sample or a bubble
    if (!holding) begin
      if (gap_due()) drive_gap();
      else if (interval_wait()) drive_idle();
      else if (next_input < stop_input && $urandom_range(99) >= idle_percent) offer(next_input);
      else drive_idle();
    end
    if (holding && ready) accept();

    drive_weight();
    check_overdue();
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    step();
  endtask

  task automatic reset_partition(bit first);
    // Idle before a reset in traffic
    if (!first) repeat (2) next_cycle();

    // Assert asynchronously in mid-cycle
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    $display("cycle %0d: rst_n asserted", cycle);
    #(period_ns / 8.0);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      report_error($sformatf("in_ready %b, out_valid %b right after rst_n fell", in_ready, out_valid));

    repeat (RESET_CYCLES) next_cycle();

    // Release rst_n just after a rising edge, as a synchronizer flop would.
    @(posedge clk);
    #(period_ns / 10.0);
    rst_n = 1'b1;
    $display("cycle %0d: rst_n released, next input %0d, zone %0d, output %0d", cycle + 1, next_input,
             zone_index, output_index);
  endtask

  function automatic int count_starts();
    int starts = 0;
    for (int index = 0; index < input_count; index++)
      if (input_words[index][37] || input_words[index][36]) starts++;
    return starts;
  endfunction

  // Interval figures
  function automatic void report_interval();
    if (interval_end_cycle < 0 || busy_end_cycle < 0) begin
      report_error("no third firing or no output of firing 2, so no interval figures");
      return;
    end
    $display("interval: firing 2 starts at cycle %0d, gives its last output at cycle %0d, firing 3 starts at cycle %0d",
             interval_start_cycle, busy_end_cycle, interval_end_cycle);
    $display("FIGURE interval_start_ns %0.3f", interval_start_ns);
    $display("FIGURE interval_busy_end_ns %0.3f", busy_end_ns);
    $display("FIGURE interval_input_end_ns %0.3f", input_end_ns);
    $display("FIGURE interval_end_ns %0.3f", interval_end_ns);
    if (!(interval_start_ns < busy_end_ns && busy_end_ns < interval_end_ns))
      report_error($sformatf("interval figures out of order: start %0.3f, busy end %0.3f, end %0.3f ns",
                             interval_start_ns, busy_end_ns, interval_end_ns));
    if (!(interval_start_ns < input_end_ns && input_end_ns < interval_end_ns))
      report_error($sformatf("firing 2's last sample at %0.3f ns is outside its interval, %0.3f to %0.3f ns",
                             input_end_ns, interval_start_ns, interval_end_ns));
  endfunction

  task automatic feed();
    while (!finished && (next_input < stop_input || holding)) next_cycle();
  endtask

  task automatic run();
    if (!$value$plusargs("test=%s", test_name)) begin
      finish_run("BENCH FAIL no +test=NAME given");
      return;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));

    load_case();
    if (finished) return;
    $display("test %s: %0d inputs, %0d zones, %0d outputs, %0d%% idle, gap %0d, R = %0d, latency %0d", test_name,
             input_count, zone_count, output_count, idle_percent, start_gap, mltc_pkg::ROTATOR_STAGES, LATENCY);
    if (reset_input >= 0)
      $display("reset before input %0d, then zone %0d and output %0d", reset_input, reset_zone, reset_output);
    watchdog_cycles = 2 * input_count * 100 / (100 - idle_percent) + 2000 + count_starts() * firing_interval;
    if (firing_interval > 0) $display("firing starts %0d cycles apart", firing_interval);

    // Feed up to the reset point
    reset_partition(1'b1);
    stop_input = reset_input >= 0 ? reset_input : input_count;
    feed();
    if (finished) return;

    // Reset in traffic, feed the rest
    if (reset_input >= 0) begin
      $display("cycle %0d: stopped feeding at input %0d", cycle, next_input);
      restart_input = reset_input;
      restart_zone = reset_zone;
      restart_output = reset_output;
      reset_partition(1'b0);
      stop_input = input_count;
      feed();
      if (finished) return;
    end

    // Drain
    $display("cycle %0d: all %0d inputs accepted, draining", cycle, input_count);
    repeat (DRAIN_CYCLES) next_cycle();
    if (finished) return;

    // Final counts
    if (output_index != output_count)
      report_error($sformatf("%0d outputs checked, out.hex holds %0d", output_index, output_count));
    if (zone_index != zone_count)
      report_error($sformatf("%0d zones started, wt.hex holds %0d", zone_index, zone_count));
    if (pending_due.size() != 0)
      report_error($sformatf("%0d weight pairs never presented", pending_due.size()));

    // Figures
    if (outputs_seen == 0) begin
      report_error("no output seen");
    end else begin
      $display("latency %0d to %0d cycles over %0d outputs", latency_min, latency_max, outputs_seen);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE min_latency_cycles %0d", latency_min);
      if (latency_min != latency_max)
        report_error($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
      if (latency_max > LATENCY_LIMIT)
        report_error($sformatf("latency %0d exceeds %0d cycles", latency_max, LATENCY_LIMIT));
    end
    if (test_name == "workload") begin
      if (firings < 2) report_error("fewer than two firings, no firing_cycles figure");
      else $display("FIGURE firing_cycles %0d", firing_cycles);
    end
    if (firing_interval > 0) report_interval();

    if (error_count == 0) finish_run("BENCH PASS");
    else finish_run($sformatf("BENCH FAIL %s (%0d errors)", first_error, error_count));
  endtask

  initial run();

  // Watchdog
  initial begin
    wait (watchdog_cycles > 0);
    repeat (watchdog_cycles) @(posedge clk);
    finish_run($sformatf("BENCH FAIL watchdog: run not done after %0d cycles", watchdog_cycles));
  end

  // Take the edge times of the interval figures. The step before each rising edge sets cycle to that edge's
  // number, so the marks match at the edge of the transfer itself.
  always @(posedge clk) begin
    if (cycle == interval_start_cycle) interval_start_ns = $realtime;
    if (cycle == busy_end_cycle) busy_end_ns = $realtime;
    if (cycle == input_end_cycle) input_end_ns = $realtime;
    if (cycle == interval_end_cycle) interval_end_ns = $realtime;
  end

  // Interface assertions
  logic [LATENCY-1:0] compound_history = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) compound_history <= '0;
    else compound_history <= {compound_history[LATENCY-2:0], in_valid && in_ready && offer_compound};
  end

  reset_quiet: assert property (@(posedge clk) !rst_n |-> !out_valid && !in_ready)
    else report_error($sformatf("out_valid %b, in_ready %b during reset", out_valid, in_ready));

  ready_outside_reset: assert property (@(posedge clk) started && rst_n && $past(rst_n) |-> in_ready)
    else report_error("in_ready low outside reset");

  fixed_latency: assert property (@(posedge clk) disable iff (!rst_n || !started)
                                  out_valid == compound_history[LATENCY-1])
    else if (out_valid) report_error($sformatf("out_valid high %0d cycles after no compound acceptance", LATENCY));
    else report_error($sformatf("out_valid low %0d cycles after a compound acceptance", LATENCY));

endmodule
