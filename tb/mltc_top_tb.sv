// mltc_top testbench

module mltc_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int TABLE_WORDS = 256;
  localparam int LANE_DEPTH = 1 << 17;
  localparam int BEAT_DEPTH = 1 << 16;
  localparam int REWRITE_DEPTH = 1024;
  localparam int META_DEPTH = 64;
  localparam int FIRING_BEATS = 2048;
  localparam int FIRING_CYCLES = 4096;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_AFTER_RESET = 120;
  localparam int DRAIN_CYCLES = 200;
  localparam int RESYNC_SAMPLES = 24;
  localparam int PROGRESS_TIMEOUT = 20000;
  localparam int APB_TIMEOUT = 1000;
  localparam int MAX_ERRORS = 10;
  localparam int STALL_LIMIT = 16'hFFFF;
  localparam int HOLD_LIMIT = 15'h7FFF;
  localparam int TRACE_DEPTH = 1024;
  localparam int INTERVAL_FIRINGS = 3;
  localparam realtime PCLK_PERIOD = 25.0ns;
  localparam realtime RUN_LIMIT = 8ms;

  localparam logic [31:0] UNCHECKED = 32'hFFFF_FFFF;
  localparam logic [31:0] IDENTIFICATION = 32'h4D4C_5443;
  localparam logic [31:0] STICKY = 32'h8000_0000;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] ERROR_ADDRESS = 12'h010;
  localparam logic [11:0] FIRINGS_ADDRESS = 12'h020;
  localparam logic [11:0] OUTPUT_ADDRESS = 12'h030;
  localparam logic [11:0] WEIGHT_ADDRESS = 12'h400;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [3:0] bf_valid = '0;
  logic [3:0] bf_ready;
  logic [127:0] bf_data = '0;
  logic [23:0] bf_tag = '0;
  logic sc_valid;
  logic sc_ready = 1'b0;
  logic [127:0] sc_data;
  logic [5:0] sc_tag;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  mltc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .bf_valid(bf_valid),
    .bf_ready(bf_ready),
    .bf_data(bf_data),
    .bf_tag(bf_tag),
    .sc_valid(sc_valid),
    .sc_ready(sc_ready),
    .sc_data(sc_data),
    .sc_tag(sc_tag),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test = "workload";
  string case_root = "tests/cases/top";
  string case_path = "";
  int unsigned seed = 1;
  real clk_period = 8.695;
  bit lane_gaps = 1'b0;
  bit output_stalls = 1'b0;
  bit whole_firings = 1'b1;

  // Case data
  logic [31:0] weights [TABLE_WORDS];
  logic [31:0] weights_now [TABLE_WORDS];
  logic [31:0] meta [META_DEPTH];
  logic [95:0] rewrites [REWRITE_DEPTH];
  logic [39:0] lane_words [LANES * LANE_DEPTH];
  logic [135:0] beat_words [BEAT_DEPTH];
  int segments = 0;
  int rewrite_count = 0;
  int lane_count [LANES] = '{default: 0};
  int beat_file_count = 0;

  // Traffic state
  longint cycle = 0;
  bit feeding = 1'b0;
  int segment_now = 0;
  int lane_index [LANES] = '{default: 0};
  int lane_limit [LANES] = '{default: 0};
  int unsigned lane_random [LANES] = '{default: 1};
  int lane_gap_percent = 0;
  int stalled_lane_left = 0;
  bit stalled_lane_done = 1'b0;
  int unsigned output_random = 1;
  int output_stall_left = 0;
  int output_hold_left = 0;
  int long_stall_next = 0;
  int long_stall_at [4] = '{default: 0};
  int long_stall_length [4] = '{40, 600, 2500, 200};
  longint last_progress = 0;
  longint segment_start = 0;
  int output_wait_cycles = 0;
  int lane_wait_cycles [LANES] = '{default: 0};
  longint stall_until = 0;
  event cycle_done;

  // OUTPUT_STATUS reference
  int status_stalls = 0;
  int status_waits [LANES] = '{default: 0};
  bit status_waits_exact = 1'b1;
  bit segment_feeding = 1'b0;
  int stall_trace [TRACE_DEPTH];
  int hold_trace [TRACE_DEPTH];
  realtime edge_trace [TRACE_DEPTH];
  int beam_latency = 40;
  int serve_cycles = -1;
  int status_pass = 0;
  longint firing_start_waits [$];

  // Measured interval, from firing 2's first accepted sample to firing 3's
  int firing_interval = 0;
  bit interval_waiting = 1'b0;
  int lane_firings [LANES] = '{default: 0};
  longint lane_start_cycle [LANES] = '{default: 0};
  int start_lanes [INTERVAL_FIRINGS + 1] = '{default: 0};
  longint start_edge [INTERVAL_FIRINGS + 1] = '{default: -1};
  longint input_end_cycle = -1;
  longint busy_end_cycle = -1;
  realtime interval_start_ns = -1.0;
  realtime input_end_ns = -1.0;
  realtime busy_end_ns = -1.0;
  realtime interval_end_ns = -1.0;

  // Checker state
  int beat_index = 0;
  int beat_expected = 0;
  int firing_beat = 0;
  longint firing_start_cycles [$];
  bit hold_pending = 1'b0;
  logic [127:0] held_data = '0;
  logic [5:0] held_tag = '0;
  int error_count = 0;
  bit stopped = 1'b0;
  string first_error = "";

  // Output snapshots
  logic [3:0] ready_seen = '0;
  logic sc_valid_seen = 1'b0;
  logic [127:0] sc_data_seen = '0;
  logic [5:0] sc_tag_seen = '0;
  logic pready_seen = 1'b0;
  logic pslverr_seen = 1'b0;
  logic [31:0] prdata_seen = '0;

  // Reset tracking
  int clk_reset_edges = 0;
  bit clk_reset_hit = 1'b0;
  bit preset_acted = 1'b0;
  bit apb_checks_on = 1'b0;

  // APB state
  localparam int INTERRUPT_NONE = 0;
  localparam int INTERRUPT_PRESET = 1;
  localparam int INTERRUPT_PULSE = 2;
  bit apb_active = 1'b0;
  int apb_phase = 0;
  int resets_seen = 0;
  int resets_while_waiting = 0;
  int interrupted_word = -1;
  longint access_cycle = 0;
  realtime access_time = 0;
  realtime ready_time = 0;
  event access_started;

  // Print the first failure only, because other processes may still run in the time step of $finish
  function automatic void fail(input string reason);
    if (stopped) return;
    stopped = 1'b1;
    $display("BENCH FAIL %s: %s", test, reason);
    $finish;
  endfunction

  function automatic void report_error(input string message);
    if (stopped) return;
    if (error_count == 0) first_error = message;
    error_count++;
    $display("ERROR %s at %0.1f ns: %s", test, $realtime, message);
    if (error_count >= MAX_ERRORS) fail($sformatf("%0d errors, the first: %s", error_count, first_error));
  endfunction

  // Step a xorshift generator. Callers store the new state themselves, because when it was passed as
  // an inout argument, Verilator 5.046 (--output-split-cfuncs) made it a local of the always block.
  function automatic void note(input string message);
    if (!stopped) $display("%s: %s", test, message);
  endfunction

  function automatic int unsigned shuffle(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [11:0] weight_address(input int word);
    return WEIGHT_ADDRESS + 12'(word * 4);
  endfunction

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period * 0.5) clk = ~clk;
  end

  initial begin
    #3.3ns;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    #(RUN_LIMIT);
    fail("watchdog: run limit reached");
  end

  // Sample the outputs on the falling edge. The rising edge then acts on settled values, whether the
  // design updates its flops in the NBA region (RTL) or in the active region (zero-delay netlist).
  always @(negedge clk) begin
    ready_seen = bf_ready;
    sc_valid_seen = sc_valid;
    sc_data_seen = sc_data;
    sc_tag_seen = sc_tag;
    if (!rst_n && clk_reset_edges >= 2 && (bf_ready != '0 || sc_valid))
      report_error($sformatf("bf_ready %b sc_valid %b during rst_n", bf_ready, sc_valid));
  end

  always @(negedge pclk) begin
    pready_seen = apb_pready;
    pslverr_seen = apb_pslverr;
    prdata_seen = apb_prdata;
    if (preset_acted && apb_pready) report_error("apb_pready high during presetn");
    if (apb_checks_on && apb_pslverr && !apb_pready) report_error("apb_pslverr high without apb_pready");
  end

  always @(negedge rst_n) begin
    clk_reset_hit = 1'b1;
    resets_seen++;
    if (apb_phase == 2) resets_while_waiting++;
  end

  always @(negedge presetn) preset_acted = 1'b1;

  always @(posedge presetn) preset_acted = 1'b0;

  always @(posedge pclk) begin
    if (!presetn) preset_acted = 1'b1;
  end

  // Check one beat against the case file
  function automatic void take_beat();
    logic [135:0] expected;
    logic [135:0] got;
    bit start;
    got = {2'b00, sc_tag_seen, sc_data_seen};
    start = sc_tag_seen[5] || sc_tag_seen[4];
    if (beat_index >= beat_expected) begin
      report_error($sformatf("segment %0d beat %0d is extra: got tag %h data %h",
                             segment_now, beat_index, sc_tag_seen, sc_data_seen));
    end else begin
      expected = beat_words[beat_index];
      if (got !== expected)
        report_error($sformatf("segment %0d beat %0d: expected tag %h data %h, got tag %h data %h",
                               segment_now, beat_index, expected[133:128], expected[127:0],
                               sc_tag_seen, sc_data_seen));
    end

    // Check the start flags
    if (sc_tag_seen[5] && !sc_tag_seen[4])
      report_error($sformatf("segment %0d beat %0d: frame_start without firing_start", segment_now, beat_index));
    if (whole_firings && start && firing_beat != 0 && firing_beat != FIRING_BEATS)
      report_error($sformatf("segment %0d beat %0d: start flag on beat %0d of a firing",
                             segment_now, beat_index, firing_beat));
    if (whole_firings && !start && (firing_beat == 0 || firing_beat >= FIRING_BEATS))
      report_error($sformatf("segment %0d beat %0d: no start flag on the first beat of a firing",
                             segment_now, beat_index));
    if (start) begin
      firing_beat = 1;
      firing_start_cycles.push_back(cycle);
      firing_start_waits.push_back(lane_wait_cycles[0]);
    end else begin
      firing_beat++;
    end

    // Mark firing 2's last beat
    if (firing_interval > 0 && firing_start_cycles.size() == 2) begin
      busy_end_cycle = cycle;
      busy_end_ns = $realtime;
    end
    beat_index++;
  endfunction

  // Take a firing start once every lane has accepted it, and check its spacing
  function automatic void take_firing_start(input int firing);
    start_edge[firing] = cycle;
    note($sformatf("firing %0d starts at cycle %0d", firing, cycle));
    if (firing == 2) interval_start_ns = $realtime;
    if (firing == INTERVAL_FIRINGS) interval_end_ns = $realtime;
    if (firing > 1 && cycle - start_edge[firing - 1] != firing_interval)
      fail($sformatf("firing %0d starts %0d cycles after firing %0d, expected %0d", firing,
                     cycle - start_edge[firing - 1], firing - 1, firing_interval));
  endfunction

  // Follow the firings of an accepted lane sample
  function automatic void take_interval_sample(input int lane);
    logic [5:0] tag;
    int firing;
    tag = bf_tag[6 * lane +: 6];
    if (tag[5] || tag[4]) begin
      lane_firings[lane]++;
      lane_start_cycle[lane] = cycle;
      firing = lane_firings[lane];
      if (firing <= INTERVAL_FIRINGS) begin
        start_lanes[firing]++;
        if (start_lanes[firing] == LANES) take_firing_start(firing);
      end
    end

    // Mark firing 2's last accepted sample
    if (lane_firings[lane] == 2) begin
      input_end_cycle = cycle;
      input_end_ns = $realtime;
    end
  endfunction

  // Hold a firing start back until the interval has passed since the lane's previous one
  function automatic bit interval_hold(input int lane);
    logic [39:0] word;
    if (firing_interval == 0 || lane_firings[lane] == 0 || lane_index[lane] >= lane_limit[lane]) return 1'b0;
    word = lane_words[lane * LANE_DEPTH + lane_index[lane]];
    return (word[37] || word[36]) && cycle + 1 < lane_start_cycle[lane] + firing_interval;
  endfunction

  // Drive the lanes and sc_ready, and check the output
  always @(posedge clk) begin
    logic [3:0] valid_next;
    logic [127:0] data_next;
    logic [23:0] tag_next;
    logic [39:0] word;
    bit progress;

    cycle++;
    progress = 1'b0;
    if (!rst_n) clk_reset_edges++;
    else clk_reset_edges = 0;
    if (!rst_n) clk_reset_hit = 1'b1;

    // Check that a stalled beat holds
    if (hold_pending && !clk_reset_hit && (!sc_valid_seen || sc_data_seen !== held_data || sc_tag_seen !== held_tag))
      report_error($sformatf("segment %0d beat %0d changed during a stall: tag %h data %h, then %b %h %h",
                             segment_now, beat_index, held_tag, held_data, sc_valid_seen, sc_tag_seen, sc_data_seen));

    // Take a beat
    if (!clk_reset_hit && sc_valid_seen && sc_ready) begin
      take_beat();
      progress = 1'b1;
    end
    hold_pending = !clk_reset_hit && sc_valid_seen && !sc_ready;
    held_data = sc_data_seen;
    held_tag = sc_tag_seen;
    if (clk_reset_hit) firing_beat = 0;

    // Count the cycles spent waiting
    if (!clk_reset_hit && sc_valid_seen && !sc_ready) output_wait_cycles++;
    for (int lane = 0; lane < LANES; lane++)
      if (!clk_reset_hit && bf_valid[lane] && !ready_seen[lane]) lane_wait_cycles[lane]++;

    // Follow OUTPUT_STATUS
    if (clk_reset_hit) begin
      status_stalls = 0;
      status_waits = '{default: 0};
    end else begin
      if (sc_valid_seen && !sc_ready) status_stalls++;
      for (int lane = 0; lane < LANES; lane++)
        if (segment_feeding && bf_valid[lane] && !ready_seen[lane]) status_waits[lane]++;
    end
    stall_trace[cycle % TRACE_DEPTH] = status_stalls;
    hold_trace[cycle % TRACE_DEPTH] = status_holds();
    edge_trace[cycle % TRACE_DEPTH] = $realtime;

    // Count lane transfers
    valid_next = bf_valid;
    data_next = bf_data;
    tag_next = bf_tag;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!clk_reset_hit && bf_valid[lane] && ready_seen[lane]) begin
        if (firing_interval > 0) take_interval_sample(lane);
        lane_index[lane]++;
        valid_next[lane] = 1'b0;
        progress = 1'b1;
      end
    end

    // Hold off one lane for a while
    if (lane_gaps && feeding && !stalled_lane_done && lane_index[2] >= lane_limit[2] / 2) begin
      stalled_lane_left = 3000;
      stalled_lane_done = 1'b1;
    end
    if (stalled_lane_left > 0) stalled_lane_left--;

    // Offer the next samples
    interval_waiting = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!feeding) begin
        valid_next[lane] = 1'b0;
      end else if (!valid_next[lane]) begin
        lane_random[lane] = shuffle(lane_random[lane]);
        if (interval_hold(lane)) begin
          interval_waiting = 1'b1;
        end else if (lane_index[lane] < lane_limit[lane]
                     && !(lane_gaps && lane_random[lane] % 100 < lane_gap_percent)
                     && !(lane == 2 && stalled_lane_left > 0)) begin
          word = lane_words[lane * LANE_DEPTH + lane_index[lane]];
          valid_next[lane] = 1'b1;
          data_next[32 * lane +: 32] = word[31:0];
          tag_next[6 * lane +: 6] = word[37:32];
        end
      end

      // Hold an idle lane at zero between firings, so that the interval's activity is the design's own
      if (firing_interval > 0 && !valid_next[lane]) begin
        data_next[32 * lane +: 32] = '0;
        tag_next[6 * lane +: 6] = '0;
      end
    end
    bf_valid <= valid_next;
    bf_data <= data_next;
    bf_tag <= tag_next;

    // Stall the output
    output_random = shuffle(output_random);
    if (cycle < stall_until) begin
      sc_ready <= 1'b0;
    end else if (output_hold_left > 0) begin
      output_hold_left--;
      sc_ready <= 1'b0;
    end else if (output_stall_left > 0) begin
      output_stall_left--;
      sc_ready <= 1'b0;
    end else if (output_stalls && feeding && long_stall_next < 4 && beat_index >= long_stall_at[long_stall_next]) begin
      output_stall_left = long_stall_length[long_stall_next] - 1;
      long_stall_next++;
      sc_ready <= 1'b0;
    end else if (output_stalls && feeding && output_random % 100 < 6) begin
      output_stall_left = int'((output_random >> 8) % 5);
      sc_ready <= 1'b0;
    end else begin
      sc_ready <= 1'b1;
    end

    // Watch for progress
    if (progress || !feeding || cycle < stall_until || interval_waiting
        || (lanes_done() && beat_index >= beat_expected))
      last_progress = cycle;
    if (cycle - last_progress > PROGRESS_TIMEOUT)
      fail($sformatf("watchdog: segment %0d stuck for %0d cycles, lane samples %0d %0d %0d %0d, beats %0d of %0d",
                     segment_now, PROGRESS_TIMEOUT, lane_index[0], lane_index[1], lane_index[2], lane_index[3],
                     beat_index, beat_expected));

    if (rst_n) clk_reset_hit = 1'b0;
    -> cycle_done;
  end

  // Interface assertions
  assert property (@(posedge clk) clk_reset_edges >= 2 |-> bf_ready == '0 && !sc_valid)
    else report_error("assertion: bf_ready or sc_valid high during rst_n");

  assert property (@(posedge clk) disable iff (!rst_n)
                   sc_valid && !sc_ready |=> sc_valid && $stable(sc_data) && $stable(sc_tag))
    else report_error("assertion: sc_valid, sc_data or sc_tag changed while sc_ready was low");

  assert property (@(posedge clk) disable iff (!rst_n) sc_valid && sc_tag[5] |-> sc_tag[4])
    else report_error("assertion: frame_start without firing_start");

  assert property (@(posedge clk) disable iff (!rst_n)
                   whole_firings && sc_valid && sc_ready && (sc_tag[5] || sc_tag[4])
                   |-> firing_beat == 0 || firing_beat == FIRING_BEATS)
    else report_error("assertion: start flag inside a firing");

  assert property (@(posedge clk) disable iff (!rst_n)
                   whole_firings && sc_valid && sc_ready && !(sc_tag[5] || sc_tag[4])
                   |-> firing_beat > 0 && firing_beat < FIRING_BEATS)
    else report_error("assertion: first beat of a firing without start flag");

  assert property (@(posedge pclk) disable iff (!apb_checks_on) apb_pslverr |-> apb_pready)
    else report_error("assertion: apb_pslverr without apb_pready");

  assert property (@(posedge pclk) preset_acted |-> !apb_pready)
    else report_error("assertion: apb_pready high during presetn");

  // APB master
  task automatic apb_lock();
    while (apb_active) @(posedge pclk);
    apb_active = 1'b1;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error, output int waits,
                            output bit aborted, input int interrupt = INTERRUPT_NONE, input int interrupt_after = 1);
    apb_lock();
    read_data = '0;
    error = 1'b0;
    waits = 0;
    aborted = 1'b0;

    // Drive the setup phase
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= write_data;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_phase = 1;

    // Enter the access phase
    @(posedge pclk);
    apb_penable <= 1'b1;
    apb_phase = 2;
    access_cycle = cycle;
    access_time = $realtime;
    -> access_started;

    // Wait for apb_pready
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready_seen) begin
        read_data = prdata_seen;
        error = pslverr_seen;
        ready_time = $realtime;
        break;
      end
      waits++;
      if (waits >= APB_TIMEOUT)
        fail($sformatf("APB %s at %h still waiting after %0d cycles", write ? "write" : "read", address, waits));

      // Reset a domain just after the edge
      if (waits == interrupt_after && interrupt == INTERRUPT_PRESET) begin
        #1ns presetn = 1'b0;
      end else if (waits == interrupt_after && interrupt == INTERRUPT_PULSE) begin
        #1ns rst_n = 1'b0;
        #5ns rst_n = 1'b1;
      end
    end

    // Release the bus
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_phase = 0;
    apb_active = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    int waits;
    bit aborted;
    apb_access(1'b1, address, data, read_data, error, waits, aborted);
    if (error) report_error($sformatf("APB write %h to %h returned apb_pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int waits;
    bit aborted;
    apb_access(1'b0, address, '0, data, error, waits, aborted);
    if (error) report_error($sformatf("APB read of %h returned apb_pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) report_error($sformatf("%s at %h: expected %h, got %h", name, address, expected, data));
  endtask

  // Check a register of the pclk domain, which answers in its first access cycle
  task automatic apb_expect_local(input logic write, input logic [11:0] address, input logic [31:0] expected,
                                  input string name);
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;
    apb_access(write, address, 32'hFFFF_FFFF, data, error, waits, aborted);
    if (error || waits != 0)
      report_error($sformatf("%s at %h: apb_pslverr %b after %0d wait cycles", name, address, error, waits));
    if (!write && data !== expected)
      report_error($sformatf("%s at %h: expected %h, got %h", name, address, expected, data));
  endtask

  // Check the first access after presetn, which may wait while the reset releases
  task automatic apb_expect_released(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;
    apb_access(1'b0, address, 32'hFFFF_FFFF, data, error, waits, aborted);
    if (error || waits > 2)
      report_error($sformatf("%s at %h: apb_pslverr %b after %0d wait cycles", name, address, error, waits));
    if (data !== expected)
      report_error($sformatf("%s at %h: expected %h, got %h", name, address, expected, data));
  endtask

  // Wait for clk cycles
  task automatic clk_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  // Load the case files of a run
  task automatic load_run();
    string path;

    // Read the table and the segment list
    path = {case_path, "/weights.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    foreach (weights[word]) weights[word] = '0;
    $readmemh(path, weights);
    weights_now = weights;
    path = {case_path, "/meta.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    foreach (meta[index]) meta[index] = UNCHECKED;
    $readmemh(path, meta);
    segments = int'(meta[0]);
    if (segments < 1 || 1 + 4 * segments > META_DEPTH) fail($sformatf("meta.hex gives %0d segments", segments));

    // Read the weight rewrites
    foreach (rewrites[index]) rewrites[index] = '1;
    path = {case_path, "/writes.hex"};
    if (file_exists(path)) $readmemh(path, rewrites);
    rewrite_count = 0;
    while (rewrite_count < REWRITE_DEPTH && rewrites[rewrite_count] !== '1) rewrite_count++;
  endtask

  // Load the lanes and beats of a segment
  task automatic load_segment(input int segment);
    string path;
    for (int lane = 0; lane < LANES; lane++) begin
      path = $sformatf("%s/seg%0d_lane%0d.hex", case_path, segment, lane);
      if (!file_exists(path)) begin
        fail({"missing ", path});
        return;
      end
      for (int index = 0; index < LANE_DEPTH; index++) lane_words[lane * LANE_DEPTH + index] = '1;
      $readmemh(path, lane_words, lane * LANE_DEPTH);
      lane_count[lane] = 0;
      while (lane_count[lane] < LANE_DEPTH && lane_words[lane * LANE_DEPTH + lane_count[lane]][39:38] == 2'b00)
        lane_count[lane]++;
    end
    path = $sformatf("%s/seg%0d_beats.hex", case_path, segment);
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    foreach (beat_words[index]) beat_words[index] = '1;
    $readmemh(path, beat_words);
    beat_file_count = 0;
    while (beat_file_count < BEAT_DEPTH && beat_words[beat_file_count][135:134] == 2'b00) beat_file_count++;
  endtask

  // Bring both domains out of reset
  task automatic start_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_cycles(RESET_CYCLES);
    @(posedge pclk);
    #2ns presetn = 1'b1;
    @(cycle_done);
    #1ns rst_n = 1'b1;
    apb_checks_on = 1'b1;
  endtask

  // Offer a short firing during the resynchronization after reset, which the framers must discard
  task automatic offer_during_resync();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < RESYNC_SAMPLES; index++)
        lane_words[lane * LANE_DEPTH + index] = {2'b00, index == 0 ? 6'h30 : 6'h00, 16'(1000 * lane + index),
                                                 16'(-index)};
      lane_index[lane] = 0;
      lane_limit[lane] = RESYNC_SAMPLES;
    end
    lane_gaps = 1'b0;
    stalled_lane_left = 0;
    feeding = 1'b1;
    clk_cycles(RESYNC_SAMPLES + 8);
    feeding = 1'b0;
    lane_gaps = test == "skew";
    if (!lanes_done())
      report_error($sformatf("bf_ready low during the resynchronization, lane samples %0d %0d %0d %0d of %0d",
                             lane_index[0], lane_index[1], lane_index[2], lane_index[3], RESYNC_SAMPLES));
    note($sformatf("%0d samples offered on each lane during the resynchronization", RESYNC_SAMPLES));
  endtask

  // Write the weight table and check the registers
  task automatic load_table();
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;
    int words [8] = '{0, 1, 2, 127, 128, 170, 254, 255};
    logic [11:0] unused [4] = '{12'h008, 12'h034, 12'h800, 12'hC04};

    // Write every table word
    note($sformatf("writing %0d table words", TABLE_WORDS));
    for (int word = 0; word < TABLE_WORDS; word++) apb_write(weight_address(word), weights_now[word]);

    // Read back a few words
    foreach (words[index]) apb_expect(weight_address(words[index]), weights_now[words[index]], "WEIGHT");
    apb_expect(weight_address(51) | 12'h003, weights_now[51], "WEIGHT");

    // Check ID and CONFIG
    apb_expect_local(1'b0, ID_ADDRESS, IDENTIFICATION, "ID");
    apb_expect_local(1'b0, ID_ADDRESS | 12'h003, IDENTIFICATION, "ID");
    apb_access(1'b0, CONFIG_ADDRESS, '0, data, error, waits, aborted);
    if (error || waits != 0) report_error($sformatf("CONFIG: apb_pslverr %b after %0d wait cycles", error, waits));
    if (data[7:0] < 11 || data[7:0] > 16 || data[15:8] != data[7:0] + 8'd26 || data[31:16] != '0)
      report_error($sformatf("CONFIG reads %h", data));
    note($sformatf("ID and CONFIG read, rotator stages %0d, partition latency %0d", data[7:0], data[15:8]));
    beam_latency = int'(data[15:8]);

    // Check that unused addresses read zero and ignore writes
    foreach (unused[index]) begin
      apb_expect_local(1'b1, unused[index], '0, "unused address");
      apb_expect_local(1'b0, unused[index], '0, "unused address");
    end
    apb_expect(weight_address(0), weights_now[0], "WEIGHT");
    apb_expect(weight_address(1), weights_now[1], "WEIGHT");

    // Check that the counters start at zero
    for (int beam = 0; beam < LANES; beam++) begin
      apb_expect(ERROR_ADDRESS + 12'(4 * beam), '0, $sformatf("ERROR_%0d", beam));
      apb_expect(FIRINGS_ADDRESS + 12'(4 * beam), '0, $sformatf("FIRINGS_%0d", beam));
    end
  endtask

  // Read the status registers and compare them with the case file
  logic [31:0] status_now [8] = '{default: '0};

  function automatic logic [11:0] status_address(input int index);
    return index < LANES ? ERROR_ADDRESS + 12'(4 * index) : FIRINGS_ADDRESS + 12'(4 * (index - LANES));
  endfunction

  function automatic string status_name(input int index);
    return index < LANES ? $sformatf("ERROR_%0d", index) : $sformatf("FIRINGS_%0d", index - LANES);
  endfunction

  task automatic check_status(input int segment);
    logic [31:0] expected [8];
    string path;
    path = $sformatf("%s/seg%0d_status.hex", case_path, segment);
    foreach (expected[index]) expected[index] = UNCHECKED;
    if (file_exists(path)) $readmemh(path, expected);
    for (int index = 0; index < 8; index++) begin
      apb_read(status_address(index), status_now[index]);
      if (expected[index] !== UNCHECKED && status_now[index] !== expected[index])
        report_error($sformatf("segment %0d %s: expected %h, got %h", segment, status_name(index),
                               expected[index], status_now[index]));
    end
    note($sformatf("segment %0d ERROR %h %h %h %h, FIRINGS %h %h %h %h", segment,
                   status_now[0], status_now[1], status_now[2], status_now[3],
                   status_now[4], status_now[5], status_now[6], status_now[7]));
  endtask

  // Clear the busiest ERROR register
  task automatic check_error_clear();
    int beam;
    for (int index = 0; index < 8; index++) apb_read(status_address(index), status_now[index]);
    beam = 0;
    for (int index = 1; index < LANES; index++)
      if (status_now[index][15:0] > status_now[beam][15:0]) beam = index;

    // Write without bit 31, which clears nothing
    apb_write(status_address(beam), 32'h7FFF_FFFF);
    apb_expect(status_address(beam), status_now[beam], $sformatf("%s after a write without bit 31", status_name(beam)));

    // Write bit 31 to clear the count and the sticky bit
    apb_write(status_address(beam), STICKY);
    apb_expect(status_address(beam), '0, $sformatf("%s after a clear", status_name(beam)));
    for (int index = 0; index < 8; index++)
      if (index != beam) apb_expect(status_address(index), status_now[index], status_name(index));
    note($sformatf("%s cleared from %h", status_name(beam), status_now[beam]));
  endtask

  // Issue the weight rewrites as lane 0 reaches their samples
  task automatic apply_rewrites();
    int position;
    int word;
    int resets_before;
    int waiting_before;
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;
    for (int index = 0; index < rewrite_count; index++) begin
      position = int'(rewrites[index][95:64]);
      word = int'(rewrites[index][39:32]);
      while (lane_index[0] < position && lane_index[0] < lane_limit[0]) @(cycle_done);
      resets_before = resets_seen;
      waiting_before = resets_while_waiting;
      apb_access(1'b1, weight_address(word), rewrites[index][31:0], data, error, waits, aborted);

      // Expect apb_pslverr from a write that rst_n interrupted, whose effect is unknown
      if (resets_seen != resets_before) begin
        if (!error)
          report_error($sformatf("weight write to word %0d interrupted by rst_n finished without apb_pslverr", word));
        if (resets_while_waiting == waiting_before)
          report_error($sformatf("rst_n fell before the weight write to word %0d reached its access phase", word));
        note($sformatf("rst_n interrupted the weight write to word %0d, apb_pslverr %b after %0d wait cycles",
                       word, error, waits));
        interrupted_word = word;
        weights_now[word] = weights[word];
      end else begin
        if (error) report_error($sformatf("weight write to word %0d returned apb_pslverr", word));
        weights_now[word] = rewrites[index][31:0];
      end
    end
    note($sformatf("%0d weight rewrites issued", rewrite_count));
  endtask

  // Interrupt a waiting weight write with presetn
  task automatic preset_during_write();
    localparam int WORD = 90;
    logic [31:0] word_new;
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;
    aborted = 1'b0;

    // Change only bits [31:24], so that the traffic cannot see the write
    for (int attempt = 0; attempt < 4 && !aborted; attempt++) begin
      word_new = {weights_now[WORD][31:24] ^ (8'h5A + 8'(attempt)), weights_now[WORD][23:0]};
      apb_access(1'b1, weight_address(WORD), word_new, data, error, waits, aborted, INTERRUPT_PRESET, 2);
      weights_now[WORD] = word_new;
      if (!aborted && error) report_error("weight write returned apb_pslverr");
    end
    if (!aborted) report_error("no weight write was still waiting after two cycles");

    // Hold presetn, then read the word and its neighbours
    repeat (8) @(posedge pclk);
    #1ns presetn = 1'b1;
    note($sformatf("presetn interrupted a weight write at lane-0 sample %0d", lane_index[0]));
    apb_expect(weight_address(WORD), weights_now[WORD], "WEIGHT written before presetn");
    apb_expect(weight_address(WORD - 1), weights_now[WORD - 1], "WEIGHT below the word written before presetn");
    apb_expect(weight_address(WORD + 1), weights_now[WORD + 1], "WEIGHT above the word written before presetn");
  endtask

  // Assert presetn alone during traffic
  task automatic preset_during_traffic();
    int quiet_at;
    int write_at;
    quiet_at = lane_limit[0] * 3 / 10;
    write_at = lane_limit[0] * 6 / 10;

    // Reset the idle APB slave
    while (lane_index[0] < quiet_at) @(cycle_done);
    apb_lock();
    @(posedge pclk);
    #1ns presetn = 1'b0;
    repeat (8) @(posedge pclk);
    #1ns presetn = 1'b1;
    apb_active = 1'b0;
    note($sformatf("presetn asserted alone at lane-0 sample %0d", lane_index[0]));
    apb_expect_released(ID_ADDRESS, IDENTIFICATION, "ID after presetn");
    expect_output_status("after presetn");

    // Reset it again during a weight write
    while (lane_index[0] < write_at) @(cycle_done);
    preset_during_write();
  endtask

  // Access the table while rst_n is held, then just after it ends
  task automatic reset_during_apb();
    localparam int WORD = 61;
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;

    // Check that accesses during rst_n fail and write nothing
    apb_access(1'b1, weight_address(WORD), ~weights_now[WORD], data, error, waits, aborted);
    if (!error) report_error("weight write during rst_n finished without apb_pslverr");
    apb_access(1'b0, weight_address(WORD), '0, data, error, waits, aborted);
    if (!error) report_error("weight read during rst_n finished without apb_pslverr");

    // Release rst_n just before a pclk edge and read the table in the next cycle
    @(posedge pclk);
    #(PCLK_PERIOD - 3ns) rst_n = 1'b1;
    apb_access(1'b0, weight_address(WORD), '0, data, error, waits, aborted);
    if (!error && data !== weights_now[WORD])
      report_error($sformatf("WEIGHT written during rst_n: expected %h, got %h", weights_now[WORD], data));
    note($sformatf("access in the first pclk cycle after rst_n finished with apb_pslverr %b after %0d wait cycles",
                   error, waits));
    apb_expect(weight_address(WORD), weights_now[WORD], "WEIGHT written during rst_n");
  endtask

  // Pulse rst_n briefly while a table read waits
  task automatic pulse_during_apb();
    localparam int WORD = 200;
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;
    int resets_before;
    resets_before = resets_seen;
    apb_access(1'b0, weight_address(WORD), '0, data, error, waits, aborted, INTERRUPT_PULSE, 1);
    if (resets_seen == resets_before)
      report_error($sformatf("table read finished after %0d wait cycles, before the rst_n pulse", waits));
    else if (!error) report_error("table read interrupted by a 5 ns rst_n pulse finished without apb_pslverr");
    note($sformatf("5 ns rst_n pulse during a table read, apb_pslverr %b after %0d wait cycles", error, waits));

    // Check that the crossing works and the counters were cleared
    clk_cycles(8);
    apb_expect(weight_address(WORD), weights_now[WORD], "WEIGHT after the rst_n pulse");
    for (int index = 0; index < 8; index++) apb_expect(status_address(index), '0, status_name(index));
    apb_expect(OUTPUT_ADDRESS, '0, "OUTPUT_STATUS after the rst_n pulse");
  endtask

  // Release rst_n in function and in test mode, and count the cycles until every bf_ready is high. The
  // bypassed synchronizer must save its two stages. Clear test_mode only once both stages hold ones again.
  task automatic reset_in_test_mode();
    int release_cycles [2];
    for (int mode = 0; mode < 2; mode++) begin
      @(cycle_done);
      #1ns test_mode = 1'(mode);
      @(cycle_done);
      #1ns rst_n = 1'b0;
      clk_cycles(RESET_CYCLES);
      #1ns rst_n = 1'b1;
      release_cycles[mode] = 0;
      while (ready_seen != 4'hF && release_cycles[mode] < 20) begin
        @(cycle_done);
        release_cycles[mode]++;
      end
      clk_cycles(16);
    end
    #1ns test_mode = 1'b0;
    note($sformatf("bf_ready high %0d cycles after rst_n in function, %0d in test mode", release_cycles[0],
                   release_cycles[1]));
    if (release_cycles[0] >= 20 || release_cycles[0] - release_cycles[1] != 2)
      report_error($sformatf("test_mode saves %0d cycles of the rst_n release, expected the 2 synchronizer stages",
                             release_cycles[0] - release_cycles[1]));
    apb_expect(weight_address(0), weights_now[0], "WEIGHT after the resets in test mode");
  endtask

  // Reset the clk domain between segments
  task automatic reset_between_segments(input int segment);
    if (rst_n) begin
      @(cycle_done);
      #1ns rst_n = 1'b0;
    end
    clk_cycles(RESET_CYCLES);
    if (test == "reset_clk") begin
      reset_during_apb();
    end else begin
      @(cycle_done);
      #1ns rst_n = 1'b1;
    end

    // Restore a word whose write rst_n interrupted
    if (interrupted_word >= 0) begin
      apb_write(weight_address(interrupted_word), weights[interrupted_word]);
      apb_expect(weight_address(interrupted_word), weights[interrupted_word], "WEIGHT restored after rst_n");
      interrupted_word = -1;
    end else if (test == "reset_clk") begin
      report_error("rst_n did not interrupt a weight write");
    end
    clk_cycles(IDLE_AFTER_RESET);
    note($sformatf("rst_n released before segment %0d", segment));
  endtask

  // Wait for the end of a segment's traffic
  task automatic finish_traffic(input int segment, input logic [31:0] cut);
    if (cut !== UNCHECKED) begin
      while (lane_index[0] < int'(cut)) @(cycle_done);
      #1ns rst_n = 1'b0;
      feeding = 1'b0;
      note($sformatf("segment %0d cut by rst_n at lane-0 sample %0d, %0d of %0d beats seen", segment,
                     lane_index[0], beat_index, beat_expected));
    end else begin
      while (!lanes_done()) @(cycle_done);
      while (beat_index < beat_expected) @(cycle_done);
      clk_cycles(DRAIN_CYCLES);
      feeding = 1'b0;
      note($sformatf("segment %0d done, %0d beats checked in %0d cycles", segment, beat_index,
                     cycle - segment_start));
      note($sformatf("beats waited %0d cycles for sc_ready, lanes waited %0d %0d %0d %0d cycles for bf_ready",
                     output_wait_cycles, lane_wait_cycles[0], lane_wait_cycles[1], lane_wait_cycles[2],
                     lane_wait_cycles[3]));
    end
  endtask

  function automatic bit lanes_done();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_index[lane] < lane_limit[lane]) return 1'b0;
    return 1'b1;
  endfunction

  // Take the segment's firing interval from meta.hex, where 0 means firings back to back
  task automatic set_interval(input int segment);
    logic [31:0] cycles;
    cycles = meta[3 + 4 * segment];
    if (cycles > 32'd65536) fail($sformatf("segment %0d gives a firing interval of %0d cycles, above 65536",
                                           segment, cycles));
    firing_interval = int'(cycles);
    lane_firings = '{default: 0};
    lane_start_cycle = '{default: 0};
    start_lanes = '{default: 0};
    start_edge = '{default: -1};
    input_end_cycle = -1;
    busy_end_cycle = -1;
    if (firing_interval > 0) note($sformatf("firing starts %0d cycles apart", firing_interval));
  endtask

  // Print the interval figures and check their order
  task automatic report_interval();
    realtime idle_start_ns;
    string figures;
    if (start_lanes[INTERVAL_FIRINGS] < LANES || busy_end_cycle < 0) begin
      fail("no third firing or no beat of firing 2, so no interval figures");
      return;
    end
    idle_start_ns = busy_end_ns > input_end_ns ? busy_end_ns : input_end_ns;
    note($sformatf("firing 2 starts at cycle %0d, takes its last sample at cycle %0d and gives its last beat at %0d",
                   start_edge[2], input_end_cycle, busy_end_cycle));
    if (!stopped) begin
      $display("FIGURE interval_start_ns %0.3f", interval_start_ns);
      $display("FIGURE interval_input_end_ns %0.3f", input_end_ns);
      $display("FIGURE interval_busy_end_ns %0.3f", busy_end_ns);
      $display("FIGURE interval_idle_start_ns %0.3f", idle_start_ns);
      $display("FIGURE interval_end_ns %0.3f", interval_end_ns);
    end
    figures = $sformatf("start %0.3f, input end %0.3f, busy end %0.3f, idle start %0.3f, end %0.3f ns",
                        interval_start_ns, input_end_ns, busy_end_ns, idle_start_ns, interval_end_ns);
    if (!(interval_start_ns < input_end_ns && interval_start_ns < busy_end_ns && idle_start_ns < interval_end_ns))
      fail({"interval figures out of order: ", figures});
  endtask

  // Run one segment
  int total_beats = 0;

  task automatic run_segment(input int segment, input logic [31:0] cut);
    load_segment(segment);
    if (meta[2 + 4 * segment] > beat_file_count)
      fail($sformatf("segment %0d expects %0d beats, its file holds %0d", segment, meta[2 + 4 * segment],
                     beat_file_count));

    // Set up the lanes and the output
    @(cycle_done);
    segment_now = segment;
    beat_expected = int'(meta[2 + 4 * segment]);
    beat_index = 0;
    firing_beat = 0;
    firing_start_cycles.delete();
    firing_start_waits.delete();
    set_interval(segment);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_index[lane] = 0;
      lane_limit[lane] = (cut !== UNCHECKED && int'(cut) < lane_count[lane]) ? int'(cut) : lane_count[lane];
      lane_random[lane] = (seed + 1) * 32'h9E37_79B9 + (lane + 1) * 32'h85EB_CA6B + segment;
      if (lane_random[lane] == 0) lane_random[lane] = 1;
    end
    stalled_lane_left = 0;
    stalled_lane_done = 1'b0;
    long_stall_next = 0;
    segment_start = cycle;
    output_wait_cycles = 0;
    lane_wait_cycles = '{default: 0};
    for (int index = 0; index < 4; index++) long_stall_at[index] = beat_expected * (5 + 25 * index) / 100;
    note($sformatf("segment %0d, lane samples %0d %0d %0d %0d, %0d beats expected", segment,
                   lane_limit[0], lane_limit[1], lane_limit[2], lane_limit[3], beat_expected));
    feeding = 1'b1;
    segment_feeding = 1'b1;

    fork
      finish_traffic(segment, cut);
      if (segment == 0 && rewrite_count > 0) apply_rewrites();
      if (test == "reset_apb" && segment == 0) preset_during_traffic();
      if (test == "output_status") output_status_steps();
    join
    segment_feeding = 1'b0;
    total_beats += beat_index;
  endtask

  // Send a zero firing whose first line is short on lane 3, with the output held off so that the framer
  // pads into a full FIFO. Without a stored partner every beat is zero, so the bench can predict them.
  task automatic short_line_into_full_fifo();
    localparam int SHORT_LENGTH = 30;
    logic [31:0] counts_before [8];
    logic [31:0] expected;
    int length;
    int count;

    // Read the counters
    for (int index = 0; index < 8; index++) apb_read(status_address(index), counts_before[index]);

    // Build the lanes and the beats
    for (int lane = 0; lane < LANES; lane++) begin
      count = 0;
      for (int line = 0; line < 16; line++) begin
        length = lane == 3 && line == 0 ? SHORT_LENGTH : 256;
        for (int sample = 0; sample < length; sample++) begin
          lane_words[lane * LANE_DEPTH + count] = {2'b00, line == 0 && sample == 0 ? 6'h30 : 6'(line), 32'd0};
          count++;
        end
      end
      lane_index[lane] = 0;
      lane_limit[lane] = count;
    end
    for (int beat = 0; beat < FIRING_BEATS; beat++)
      beat_words[beat] = {2'b00, beat == 0 ? 6'h30 : 6'(beat / 256), 128'd0};

    // Run it
    note("zero firing with a short first line on lane 3, output held off for 1500 cycles");
    @(cycle_done);
    segment_now = segments;
    segment_start = cycle;
    output_wait_cycles = 0;
    lane_wait_cycles = '{default: 0};
    beat_expected = FIRING_BEATS;
    beat_index = 0;
    firing_beat = 0;
    output_hold_left = 1500;
    feeding = 1'b1;
    finish_traffic(segments, UNCHECKED);
    total_beats += beat_index;

    // Expect one more error on lane 3 and one more firing on every lane
    for (int index = 0; index < 8; index++) begin
      expected = counts_before[index];
      if (index == 3) expected = STICKY | 32'(counts_before[index][15:0] + 16'd1);
      if (index >= LANES) expected = 32'(counts_before[index][15:0] + 16'd1);
      apb_expect(status_address(index), expected, $sformatf("%s after the short line on lane 3", status_name(index)));
    end
  endtask

  // Measure the steady-state firing period at the output
  task automatic report_firing_cycles();
    int worst;
    int first;
    worst = 0;
    first = firing_start_cycles.size() > 2 ? 2 : 1;
    if (firing_start_cycles.size() < 2) report_error("fewer than two firings reached the output");
    for (int index = first; index < firing_start_cycles.size(); index++)
      if (int'(firing_start_cycles[index] - firing_start_cycles[index - 1]) > worst)
        worst = int'(firing_start_cycles[index] - firing_start_cycles[index - 1]);
    note($sformatf("%0d firings at the output, first period %0d cycles", firing_start_cycles.size(),
                   firing_start_cycles.size() > 1 ? int'(firing_start_cycles[1] - firing_start_cycles[0]) : 0));
    if (!stopped) $display("FIGURE firing_cycles %0d", worst);
    if (worst != FIRING_CYCLES) report_error($sformatf("firing period %0d cycles, expected %0d", worst, FIRING_CYCLES));
  endtask

  // Predict OUTPUT_STATUS. While the lanes offer a sample in every cycle, a cycle counted in [30:16] shows as
  // bf_ready low two cycles later, so the lane waits stand in for the hold count. A lane held back by the bench
  // waits less than the others, and its count is the one that matches. Framing faults pad and drop samples, so
  // the skew and framing runs check [30:16] only while no stall has been counted.
  function automatic int status_holds();
    int holds;
    holds = status_waits[0];
    for (int lane = 1; lane < LANES; lane++)
      if (status_waits[lane] < holds) holds = status_waits[lane];
    return holds;
  endfunction

  function automatic logic [31:0] output_expected();
    int stalls;
    int holds;
    stalls = status_stalls > STALL_LIMIT ? STALL_LIMIT : status_stalls;
    holds = !status_waits_exact ? 0 : status_holds() > HOLD_LIMIT ? HOLD_LIMIT : status_holds();
    return {status_stalls != 0, 15'(holds), 16'(stalls)};
  endfunction

  function automatic void compare_output(input logic [31:0] data, input string name);
    logic [31:0] expected;
    expected = output_expected();
    if (!status_waits_exact && status_stalls != 0) begin
      data[30:16] = '0;
      expected[30:16] = '0;
    end
    if (data !== expected) report_error($sformatf("OUTPUT_STATUS %s: expected %h, got %h", name, expected, data));
  endfunction

  // Read OUTPUT_STATUS while nothing that it counts is under way
  task automatic expect_output_status(input string name);
    logic [31:0] data;
    apb_read(OUTPUT_ADDRESS, data);
    compare_output(data, name);
    note($sformatf("OUTPUT_STATUS %s: %h, %0d stall cycles, %0d hold cycles", name, data, data[15:0],
                   data[30:16]));
  endtask

  task automatic clear_output_status();
    apb_write(OUTPUT_ADDRESS, STICKY);
    status_stalls = 0;
    status_waits = '{default: 0};
  endtask

  // Clear OUTPUT_STATUS after the traffic
  task automatic check_output_clear();
    expect_output_status("after the traffic");
    apb_write(OUTPUT_ADDRESS, 32'h7FFF_FFFF);
    expect_output_status("after a write without bit 31");
    clear_output_status();
    expect_output_status("after a clear");
  endtask

  // Compare OUTPUT_STATUS after the measured interval with the model's value and with the bench's own count
  task automatic check_interval_output();
    logic [31:0] model_value [1];
    logic [31:0] data;
    string path;
    path = {case_path, "/output_status.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    model_value[0] = 'x;
    $readmemh(path, model_value);
    if ($isunknown(model_value[0])) fail({path, " holds no value"});
    apb_read(OUTPUT_ADDRESS, data);
    note($sformatf("OUTPUT_STATUS after the measured interval: %h, the model gives %h", data, model_value[0]));
    if (data !== model_value[0])
      fail($sformatf("OUTPUT_STATUS after the measured interval reads %h, the model gives %h", data, model_value[0]));
    compare_output(data, "after the measured interval");
  endtask

  task automatic wait_beat(input int beat);
    while (beat_index < beat && !stopped) @(cycle_done);
  endtask

  task automatic stall_output(input int length);
    stall_until = cycle + length + 1;
    while (cycle < stall_until) @(cycle_done);
  endtask

  // Compare the hold after a single stall of N cycles with max(N, L + 7) + L + 2
  function automatic void check_hold_length(input int length, input int holds);
    int expected;
    expected = (length > beam_latency + 7 ? length : beam_latency + 7) + beam_latency + 2;
    if (holds != expected)
      report_error($sformatf("a %0d-cycle stall held admission for %0d cycles, expected %0d", length, holds,
                             expected));
  endfunction

  // Stall the output once in the compound half of a firing, optionally with lane 2 held back just before
  task automatic stall_in_firing(input int firing, input int length, input int lane_pause = 0);
    int stalls_before;
    int holds_before;
    wait_beat(FIRING_BEATS * firing + 300);
    stalls_before = status_stalls;
    holds_before = status_holds();
    if (lane_pause > 0) begin
      stalled_lane_left = lane_pause;
      clk_cycles(20);
    end
    stall_output(length);

    // Read once the buffered beats have left and the lanes flow again
    wait_beat(FIRING_BEATS * firing + 700);
    note($sformatf("a %0d-cycle stall in firing %0d held admission for %0d cycles", status_stalls - stalls_before,
                   firing, status_holds() - holds_before));
    if (lane_pause == 0) check_hold_length(length, status_holds() - holds_before);
    expect_output_status($sformatf("after a %0d-cycle stall", length));
  endtask

  // Assert presetn alone during a stall, and read OUTPUT_STATUS in the first pclk cycle after it ends
  task automatic preset_during_stall(input int firing);
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;
    int holds_before;
    wait_beat(FIRING_BEATS * firing + 300);
    holds_before = status_holds();
    stall_until = cycle + 201;
    clk_cycles(20);
    apb_lock();
    @(posedge pclk);
    #1ns presetn = 1'b0;
    wait_beat(FIRING_BEATS * firing + 700);
    check_hold_length(200, status_holds() - holds_before);
    @(posedge pclk);
    #1ns presetn = 1'b1;
    apb_active = 1'b0;
    apb_access(1'b0, OUTPUT_ADDRESS, '0, data, error, waits, aborted);
    if (error) report_error("OUTPUT_STATUS read in the first pclk cycle after presetn returned apb_pslverr");
    compare_output(data, "in the first pclk cycle after presetn");
    note($sformatf("presetn asserted alone during a stall, OUTPUT_STATUS %h after %0d wait cycles", data, waits));
  endtask

  // Access the neighbours of OUTPUT_STATUS and write it without bit 31, then clear it
  task automatic write_near_output(input int firing);
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;
    logic [11:0] unused [8] = '{12'h034, 12'h038, 12'h03C, 12'h070, 12'h0B0, 12'h130, 12'h230, 12'h830};
    wait_beat(FIRING_BEATS * firing + 200);
    apb_read(OUTPUT_ADDRESS, data);
    compare_output(data, "before the writes");
    if (data[15:0] == '0 || data[30:16] == '0) report_error($sformatf("OUTPUT_STATUS %h has an empty field", data));
    apb_expect(OUTPUT_ADDRESS | 12'h003, data, "OUTPUT_STATUS at byte offset 3");

    // Write ones to the addresses that differ from it in one bit
    foreach (unused[index]) begin
      apb_expect_local(1'b1, unused[index], '0, "unused address");
      apb_expect_local(1'b0, unused[index], '0, "unused address");
    end

    // Write it without bit 31, clear every ERROR_b and read it with apb_pwdata set
    apb_write(OUTPUT_ADDRESS, 32'h7FFF_FFFF);
    for (int beam = 0; beam < LANES; beam++) apb_write(ERROR_ADDRESS + 12'(4 * beam), STICKY);
    apb_access(1'b0, OUTPUT_ADDRESS, 32'hFFFF_FFFF, data, error, waits, aborted);
    compare_output(data, "after writes elsewhere and without bit 31");
    expect_output_status("after a read with apb_pwdata set");

    clear_output_status();
    expect_output_status("after a clear during traffic");
  endtask

  // Clear OUTPUT_STATUS in the last cycle of a stall near the end of the compound half, where admission has
  // reached the store half and nothing holds. A read during the stall finds the clk edge that serves an access.
  // The write starts 16 pclk cycles later, when the clocks are back in phase within 16 ps, so the clk side
  // serves it the same number of clk cycles after its setup phase.
  task automatic clear_in_stall_cycle();
    localparam int SPACING = 16;
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;
    longint read_cycle;
    realtime read_time;
    longint served;
    longint clear_cycle;
    int holds_before;

    // Start a long stall and read during it
    wait_beat(beat_expected - 8);
    holds_before = status_holds();
    stall_until = cycle + 100000;
    clk_cycles(20);
    apb_access(1'b0, OUTPUT_ADDRESS, '0, data, error, waits, aborted);
    read_cycle = access_cycle;
    read_time = access_time;

    // Find the edge that served it, the first whose own count the read left out
    served = -1;
    for (longint past = cycle; past > cycle - TRACE_DEPTH + 1 && served < 0; past--)
      if (stall_trace[past % TRACE_DEPTH] == int'(data[15:0])) served = past + 1;
    if (error || served < 0 || cycle >= stall_until) begin
      report_error($sformatf("OUTPUT_STATUS read during a stall gave %h, apb_pslverr %b, matching no cycle", data,
                             error));
      stall_until = 0;
      return;
    end
    serve_cycles = int'(served - read_cycle);
    if (serve_cycles < 4 || edge_trace[served % TRACE_DEPTH] >= ready_time - 3 * PCLK_PERIOD)
      report_error($sformatf("read served %0d clk cycles after its setup phase, %0.3f ns before apb_pready",
                             serve_cycles, ready_time - edge_trace[served % TRACE_DEPTH]));

    // Clear it, ending the stall at the edge of the clear
    if (read_time + (SPACING - 1) * PCLK_PERIOD - 5ns < $realtime)
      report_error($sformatf("the read during the stall took %0.3f ns", $realtime - read_time));
    #(read_time + (SPACING - 1) * PCLK_PERIOD - 5ns - $realtime);
    fork
      apb_access(1'b1, OUTPUT_ADDRESS, STICKY, data, error, waits, aborted);
      begin
        @(access_started);
        clear_cycle = served + (access_cycle - read_cycle);
        stall_until = clear_cycle;
        if ((access_time - read_time - SPACING * PCLK_PERIOD) ** 2 > 1.0e-6 || clear_cycle <= cycle + 1)
          report_error($sformatf("clear started %0.3f ns after the read, %0d clk cycles before its clear",
                                 access_time - read_time, clear_cycle - cycle));
      end
    join
    if (error) report_error("OUTPUT_STATUS clear during a stall returned apb_pslverr");
    clk_cycles(100);

    // Count what follows the clear, including the stall cycle at its edge
    status_stalls = status_stalls - stall_trace[(clear_cycle - 1) % TRACE_DEPTH];
    if (status_stalls != 1 || status_holds() != holds_before)
      report_error($sformatf("the clear test ended with %0d stall cycles after the clear and %0d lane waits",
                             status_stalls, status_holds() - holds_before));
    status_waits = '{default: 0};
    note($sformatf("read and clear served %0d clk cycles after their setup phase", serve_cycles));
    expect_output_status("after a clear in the last stall cycle");
  endtask

  // Clear OUTPUT_STATUS while admission still waits after a one-cycle stall, using the serving delay that the
  // clear test measured. The holds counted from the clear edge on are the lane waits from two cycles after it.
  task automatic clear_in_hold();
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;
    longint clear_cycle;
    int holds_after;
    wait_beat(300);
    stall_output(1);
    fork
      apb_access(1'b1, OUTPUT_ADDRESS, STICKY, data, error, waits, aborted);
      begin
        @(access_started);
        clear_cycle = access_cycle + serve_cycles;
      end
    join
    wait_beat(700);
    if (serve_cycles < 0 || stall_trace[(clear_cycle - 1) % TRACE_DEPTH] != status_stalls
        || hold_trace[(clear_cycle + 1) % TRACE_DEPTH] == hold_trace[(clear_cycle + 2) % TRACE_DEPTH]) begin
      report_error($sformatf("the clear at cycle %0d missed the hold after a one-cycle stall", clear_cycle));
    end else begin
      holds_after = status_holds() - hold_trace[(clear_cycle + 1) % TRACE_DEPTH];
      status_stalls = 0;
      status_waits = '{default: holds_after};
      expect_output_status("after a clear during a hold");
    end
    clear_output_status();
  endtask

  // Check that each firing took 4,096 cycles plus the cycles in which admission waited
  task automatic check_firing_holds();
    int period;
    int waits;
    for (int index = 1; index < firing_start_cycles.size(); index++) begin
      period = int'(firing_start_cycles[index] - firing_start_cycles[index - 1]);
      waits = int'(firing_start_waits[index] - firing_start_waits[index - 1]);
      if (period != FIRING_CYCLES + waits)
        report_error($sformatf("firing %0d took %0d cycles with %0d lane waits", index - 1, period, waits));
    end
    note($sformatf("%0d firing periods match the lane waits", firing_start_cycles.size() - 1));
  endtask

  // Stall past both saturation points, reading once when only [30:16] has saturated
  task automatic saturate_output_status();
    localparam int LENGTH = 65600;
    logic [31:0] data;
    int stalls_before;
    wait_beat(FIRING_BEATS + 300);
    stall_until = cycle + LENGTH + 1;
    while (status_stalls < 40000) @(cycle_done);
    stalls_before = status_stalls;
    apb_read(OUTPUT_ADDRESS, data);
    if (data[31:16] !== 16'hFFFF || int'(data[15:0]) < stalls_before || int'(data[15:0]) > status_stalls)
      report_error($sformatf("OUTPUT_STATUS during a long stall: expected FFFF and %0d to %0d, got %h",
                             stalls_before, status_stalls, data));
    note($sformatf("OUTPUT_STATUS %h after %0d stall cycles", data, stalls_before));
    while (cycle < stall_until) @(cycle_done);

    wait_beat(FIRING_BEATS + 700);
    expect_output_status($sformatf("after a %0d-cycle stall", LENGTH));
    apb_write(OUTPUT_ADDRESS, 32'h7FFF_FFFF);
    expect_output_status("saturated, after a write without bit 31");
  endtask

  task automatic output_status_steps();
    if (status_pass == 0) begin
      wait_beat(1000);
      expect_output_status("during traffic with sc_ready high");
      wait_beat(1800);
      expect_output_status("during traffic with sc_ready high");
      wait_beat(FIRING_BEATS);
      stall_output(100);
      expect_output_status("after sc_ready low in the store half, with sc_valid low");
      stall_in_firing(1, 1);
      stall_in_firing(2, 30);
      stall_in_firing(3, 300);
      preset_during_stall(4);
      write_near_output(5);
      stall_in_firing(6, 100, 60);
      clear_in_stall_cycle();
    end else begin
      clear_in_hold();
      saturate_output_status();
    end
  endtask

  // Access OUTPUT_STATUS while rst_n is held and in the first pclk cycle after it
  task automatic release_with_output_access(input string name);
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;
    clk_cycles(RESET_CYCLES);
    apb_access(1'b1, OUTPUT_ADDRESS, STICKY, data, error, waits, aborted);
    if (!error) report_error("OUTPUT_STATUS write during rst_n finished without apb_pslverr");
    apb_access(1'b0, OUTPUT_ADDRESS, '0, data, error, waits, aborted);
    if (!error) report_error("OUTPUT_STATUS read during rst_n finished without apb_pslverr");

    @(posedge pclk);
    #(PCLK_PERIOD - 3ns) rst_n = 1'b1;
    apb_access(1'b0, OUTPUT_ADDRESS, '0, data, error, waits, aborted);
    if (!error && data !== '0) report_error($sformatf("OUTPUT_STATUS after %s: expected 0, got %h", name, data));
    note($sformatf("OUTPUT_STATUS read in the first pclk cycle after %s: %h, apb_pslverr %b", name, data, error));
    expect_output_status($sformatf("after %s", name));
    clk_cycles(IDLE_AFTER_RESET);
  endtask

  // Run the workload twice: single stalls, presetn and clears, then a saturating stall cut short by rst_n
  task automatic run_output_status();
    localparam int CUT = FIRING_CYCLES + 1500;
    status_pass = 0;
    run_segment(0, UNCHECKED);
    check_status(0);
    expect_output_status("after the segment");
    check_firing_holds();

    @(cycle_done);
    #1ns rst_n = 1'b0;
    release_with_output_access("rst_n after the traffic");

    status_pass = 1;
    run_segment(0, CUT);
    release_with_output_access("rst_n in mid-traffic");
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("cases=%s", case_root));
    case_path = {case_root, "/", test == "output_status" ? "workload" : test};
    lane_gaps = test == "skew";
    lane_gap_percent = lane_gaps ? 25 : 0;
    output_stalls = test == "stalls" || test == "framing";
    output_random = (seed + 7) * 32'h2545_F491;
    whole_firings = test != "framing";
    status_waits_exact = test != "skew" && test != "framing";
    note($sformatf("clk period %0.3f ns, seed %0d", clk_period, seed));

    // Prepare the block
    load_run();
    start_reset();
    offer_during_resync();
    load_table();

    // Run the segments
    if (test == "output_status") begin
      run_output_status();
    end else begin
      for (int segment = 0; segment < segments; segment++) begin
        if (segment > 0) reset_between_segments(segment);
        run_segment(segment, meta[1 + 4 * segment]);
        if (firing_interval > 0) begin
          report_interval();
          check_interval_output();
        end
        if (meta[1 + 4 * segment] === UNCHECKED) check_status(segment);
        if (test == "workload" && segment == 0) report_firing_cycles();
      end
    end

    // Check the registers after the traffic
    if (test == "framing") short_line_into_full_fifo();
    if (!rst_n) begin
      clk_cycles(RESET_CYCLES);
      #1ns rst_n = 1'b1;
      clk_cycles(4);
    end
    check_error_clear();
    check_output_clear();
    for (int index = 0; index < rewrite_count; index++) begin
      int word;
      word = int'(rewrites[index][39:32]);
      apb_expect(weight_address(word), weights_now[word], "WEIGHT after the rewrites");
    end
    if (test == "reset_clk") begin
      pulse_during_apb();
      reset_in_test_mode();
    end

    if (error_count != 0) begin
      fail($sformatf("%0d errors, the first: %s", error_count, first_error));
    end else if (!stopped) begin
      note($sformatf("%0d beats checked in %0d segments", total_beats, segments));
      $display("BENCH PASS");
      $finish;
    end
  end
endmodule
