// Directed top stimulus for the gating simulation

module mltc_top_directed_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real PCLK_PERIOD_NS = 25.0;
  localparam int LANES = 4;
  localparam int LINE_SAMPLES = 256;
  localparam int FIRING_BEATS = 2048;
  localparam int PAUSE_CYCLES = 300;
  localparam int RESYNC_CYCLES = 100;
  localparam int APB_TIMEOUT = 1000;
  localparam int TABLE_WORDS = 256;
  localparam int MEET_ATTEMPTS = 400;
  localparam real RESET_LEAD_NS = 0.5;
  localparam int RUN_CYCLES = 200000;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] ERROR_ADDRESS = 12'h010;
  localparam logic [11:0] FIRINGS_ADDRESS = 12'h020;
  localparam logic [11:0] OUTPUT_ADDRESS = 12'h030;
  localparam logic [11:0] WEIGHT_ADDRESS = 12'h400;
  localparam logic [38:0] IDLE = 39'h40_0000_0000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [3:0]   bf_valid = '0;
  logic [3:0]   bf_ready;
  logic [127:0] bf_data = '0;
  logic [23:0]  bf_tag = '0;
  logic         sc_valid;
  logic         sc_ready = 1'b1;
  logic [127:0] sc_data;
  logic [5:0]   sc_tag;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  mltc_top dut (.*);

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.3ns;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Cycle and beat counts
  int edge_count = 0;
  int beats = 0;

  always @(posedge clk) begin
    edge_count++;
    if (sc_valid && sc_ready) beats++;
    if (edge_count == RUN_CYCLES) begin
      $display("DIRECTED FAIL run not done after %0d cycles", RUN_CYCLES);
      $finish;
    end
  end

  // Lane streams: one entry a sample {1'b0, tag, data}, or IDLE for one cycle without valid
  logic [38:0] stream [LANES][$];

  // Drive each lane half a cycle ahead of the edge. bf_ready comes from a register and holds until the edge.
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      bf_valid[lane] = 1'b0;
      bf_data[32 * lane +: 32] = '0;
      bf_tag[6 * lane +: 6] = '0;
      if (stream[lane].size() > 0) begin
        if (stream[lane][0] == IDLE) begin
          void'(stream[lane].pop_front());
        end else begin
          bf_valid[lane] = 1'b1;
          {bf_tag[6 * lane +: 6], bf_data[32 * lane +: 32]} = stream[lane][0][37:0];
          if (bf_ready[lane]) void'(stream[lane].pop_front());
        end
      end
    end
  end

  function automatic void add_idle(int lane, int cycles);
    repeat (cycles) stream[lane].push_back(IDLE);
  endfunction

  // Add a firing of up to 16 lines, with a pause after line 7
  function automatic void add_firing(int lane, bit frame, int lines = 16, int pause = 0);
    for (int line = 0; line < lines; line++) begin
      for (int sample = 0; sample < LINE_SAMPLES; sample++) begin
        logic [5:0] tag;
        tag = {frame && line == 0 && sample == 0, line == 0 && sample == 0, 4'(line)};
        stream[lane].push_back({1'b0, tag, 32'($urandom())});
      end
      if (line == 7) add_idle(lane, pause);
    end
  endfunction

  function automatic void add_all(bit frame, int pause = 0);
    for (int lane = 0; lane < LANES; lane++) add_firing(lane, frame, 16, pause);
  endfunction

  // Add a firing to every lane alike, with the compound half sent in short bursts and pauses between them, so that
  // only the samples in flight in the partitions keep the datapath busy
  function automatic void add_bursts_all(bit frame);
    int left = 0;
    for (int line = 0; line < 16; line++) begin
      for (int sample = 0; sample < LINE_SAMPLES; sample++) begin
        logic [5:0] tag;
        if (line < 8 && left == 0) begin
          int pause = $urandom_range(80, 1);
          for (int lane = 0; lane < LANES; lane++) add_idle(lane, pause);
          left = $urandom_range(12, 1);
        end
        tag = {frame && line == 0 && sample == 0, line == 0 && sample == 0, 4'(line)};
        for (int lane = 0; lane < LANES; lane++) stream[lane].push_back({1'b0, tag, 32'($urandom())});
        left--;
      end
    end
  endfunction

  function automatic void add_idle_all(int cycles);
    for (int lane = 0; lane < LANES; lane++) add_idle(lane, cycles);
  endfunction

  function automatic bit lanes_done();
    for (int lane = 0; lane < LANES; lane++)
      if (stream[lane].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void clear_lanes();
    for (int lane = 0; lane < LANES; lane++) stream[lane].delete();
  endfunction

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_lanes();
    while (!lanes_done()) @(posedge clk);
    clk_cycles(200);
  endtask

  // APB access, started at the next rising edge of pclk
  logic [31:0] apb_read_data;
  logic        apb_error;

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] write_data);
    int waits = 0;
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= write_data;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      waits++;
      if (waits == APB_TIMEOUT) begin
        $display("DIRECTED FAIL APB access to %h still waiting after %0d cycles", address, waits);
        $finish;
      end
    end
    $display("cycle %0d: APB %s %h data %h error %b after %0d wait states", edge_count, write ? "write" : "read",
             address, write ? write_data : apb_prdata, apb_pslverr, waits);
    apb_read_data = apb_prdata;
    apb_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic load_weights();
    for (int word = 0; word < 128; word++)
      apb_access(1'b1, WEIGHT_ADDRESS + 12'(4 * word), {8'h00, 12'($urandom_range(4095)), 12'($urandom_range(4095))});
  endtask

  task automatic read_table(output logic [31:0] words [TABLE_WORDS]);
    for (int word = 0; word < TABLE_WORDS; word++) begin
      apb_access(1'b0, WEIGHT_ADDRESS + 12'(4 * word), '0);
      words[word] = apb_read_data;
    end
  endtask

  task automatic read_registers();
    apb_access(1'b0, ID_ADDRESS, '0);
    for (int lane = 0; lane < LANES; lane++) apb_access(1'b0, ERROR_ADDRESS + 12'(4 * lane), '0);
    for (int lane = 0; lane < LANES; lane++) apb_access(1'b0, FIRINGS_ADDRESS + 12'(4 * lane), '0);
    apb_access(1'b0, OUTPUT_ADDRESS, '0);
  endtask

  // Release both resets, wait out the resynchronization and load the weights
  task automatic start();
    clk_cycles(8);
    @(posedge clk);
    #1ns rst_n = 1'b1;
    @(posedge pclk);
    #2ns presetn = 1'b1;
    clk_cycles(RESYNC_CYCLES);
    load_weights();
  endtask

  // Random output stalls, ready in one cycle of four, drawn half a cycle ahead of the edge while the case asks
  // for them
  bit ready_random = 1'b0;

  always @(negedge clk) begin
    if (ready_random) sc_ready = $urandom_range(3, 0) == 0;
  end

  // Cases
  task automatic bursts();
    add_bursts_all(1'b1);
    add_bursts_all(1'b0);
    wait_lanes();
  endtask

  task automatic ready_toggles();
    ready_random = 1'b1;
    add_bursts_all(1'b1);
    add_bursts_all(1'b0);
    wait_lanes();
    clk_cycles(400);
    ready_random = 1'b0;
    sc_ready = 1'b1;
    clk_cycles(100);
  endtask

  task automatic pause_after_compound();
    add_all(1'b1, PAUSE_CYCLES);
    add_all(1'b0, PAUSE_CYCLES);
    add_all(1'b0, PAUSE_CYCLES);
    wait_lanes();
  endtask

  task automatic lane_ends_early();
    add_all(1'b1);
    for (int lane = 0; lane < LANES; lane++) add_firing(lane, 1'b0, lane == 2 ? 10 : 16);
    add_idle_all(PAUSE_CYCLES);
    add_all(1'b0);
    wait_lanes();
  endtask

  task automatic apb_after_rst_n();
    add_all(1'b1);
    add_all(1'b0);
    while (stream[0].size() >= 3 * 1024) @(posedge clk);
    @(posedge clk);
    #2ns rst_n = 1'b0;
    clear_lanes();
    clk_cycles(16);
    @(posedge clk);
    #1ns rst_n = 1'b1;
    apb_access(1'b0, WEIGHT_ADDRESS + 12'h010, '0);
    apb_access(1'b1, WEIGHT_ADDRESS + 12'h014, 32'h0012_3456);
    apb_access(1'b0, FIRINGS_ADDRESS, '0);
    clk_cycles(RESYNC_CYCLES);
    add_all(1'b1);
    add_all(1'b0);
    wait_lanes();
  endtask

  task automatic apb_after_presetn();
    add_all(1'b1);
    add_all(1'b0);
    while (stream[0].size() >= 3 * 1024) @(posedge clk);
    @(posedge pclk);
    #2ns presetn = 1'b0;
    repeat (8) @(posedge pclk);
    #2ns presetn = 1'b1;
    apb_access(1'b0, WEIGHT_ADDRESS + 12'h010, '0);
    apb_access(1'b1, WEIGHT_ADDRESS + 12'h014, 32'h0065_4321);
    apb_access(1'b0, ID_ADDRESS, '0);
    wait_lanes();
  endtask

  // Write weights in traffic until a write waits at the table behind a broadcast read, and drop rst_n just before
  // the edge that ends that cycle. Afterwards only the interrupted write's word may differ, with its old or new value.
  task automatic rst_n_at_table_write();
    logic [31:0] expected [TABLE_WORDS];
    logic [31:0] found [TABLE_WORDS];
    logic [31:0] data;
    int word;
    int attempts = 0;
    bit met = 1'b0;

    read_table(expected);
    add_all(1'b1);
    add_all(1'b0);
    clk_cycles(50);

    // Watch for the request and the broadcast read in the same cycle
    fork
      begin
        forever begin
          @(posedge clk);
          #1ns;
          if (dut.access_request && dut.table_read) break;
        end
        #(CLK_PERIOD_NS - 1.0 - RESET_LEAD_NS);
        rst_n = 1'b0;
        met = 1'b1;
        $display("cycle %0d: rst_n falls %.1f ns before the edge, broadcast read of word %h, write to word %h waiting",
                 edge_count, RESET_LEAD_NS, dut.table_address, dut.access_address);
      end
    join_none

    // Write words in turn at varied phases until the watch fires
    while (!met) begin
      if (attempts == MEET_ATTEMPTS || lanes_done()) begin
        $display("DIRECTED FAIL no weight write met a broadcast read in %0d attempts", attempts);
        $finish;
      end
      word = $urandom_range(TABLE_WORDS - 1);
      data = ~expected[word];
      apb_access(1'b1, WEIGHT_ADDRESS + 12'(4 * word), data);
      attempts++;
      if (!met) begin
        if (apb_error) begin
          $display("DIRECTED FAIL weight write %0d to word %h ended with an error", attempts, 8'(word));
          $finish;
        end
        expected[word] = data;
        clk_cycles($urandom_range(15));
      end
    end
    $display("cycle %0d: write %0d to word %h interrupted, error %b", edge_count, attempts, 8'(word), apb_error);

    // Release rst_n and read the table back
    clear_lanes();
    clk_cycles(16);
    @(posedge clk);
    #1ns rst_n = 1'b1;
    clk_cycles(RESYNC_CYCLES);
    read_table(found);
    for (int index = 0; index < TABLE_WORDS; index++) begin
      if (index == word) begin
        if (found[index] !== expected[index] && found[index] !== data) begin
          $display("DIRECTED FAIL interrupted word %h reads %h, neither its old %h nor its new %h", 8'(index),
                   found[index], expected[index], data);
          $finish;
        end
        $display("cycle %0d: interrupted word %h holds its %s value", edge_count, 8'(index),
                 found[index] === data ? "new" : "old");
      end else if (found[index] !== expected[index]) begin
        $display("DIRECTED FAIL word %h reads %h after rst_n, expected %h", 8'(index), found[index], expected[index]);
        $finish;
      end
    end
    $display("cycle %0d: %0d weight words unchanged after rst_n", edge_count, TABLE_WORDS - 1);

    // Run traffic again after the reset
    add_all(1'b1);
    add_all(1'b0);
    wait_lanes();
  endtask

  // Lose lane 1's firing start in firing 2 while the output stalls at random, so the join drains full FIFOs
  task automatic slip_in_stall();
    ready_random = 1'b1;
    add_all(1'b1);
    for (int lane = 0; lane < LANES; lane++) add_firing(lane, 1'b0);
    stream[1][stream[1].size() - 16 * LINE_SAMPLES][36] = 1'b0;
    add_all(1'b0);
    add_all(1'b0);
    wait_lanes();
    clk_cycles(400);
    ready_random = 1'b0;
    sc_ready = 1'b1;
    clk_cycles(100);
  endtask

  // Cut lane 0's firing 2 after ten lines and start firing 3 at once, so the lanes never agree, give up when the
  // traffic ends and resynchronize, then send two whole firings
  task automatic slip_gives_up();
    add_all(1'b1);
    for (int lane = 0; lane < LANES; lane++) add_firing(lane, 1'b0, lane == 0 ? 10 : 16);
    add_all(1'b0);
    wait_lanes();
    add_idle_all(RESYNC_CYCLES);
    add_all(1'b0);
    add_all(1'b0);
    wait_lanes();
  endtask

  // Cut lane 1's firing 2 after one line and hold its firing 3 back, so that its early start is an unsure slip and
  // the lanes give up, then send two whole firings after the pause
  task automatic unsure_slip();
    add_all(1'b1);
    for (int lane = 0; lane < LANES; lane++) add_firing(lane, 1'b0, lane == 1 ? 1 : 16);
    add_idle(1, 3000);
    add_all(1'b0);
    wait_lanes();
    add_idle_all(RESYNC_CYCLES);
    add_all(1'b0);
    add_all(1'b0);
    wait_lanes();
  endtask

  // Put a firing start on the last sample of lane 2's firing 1, so that the other lanes' firing 2 start sits in
  // the pin register as the lanes stop
  task automatic start_at_stop();
    add_all(1'b1);
    stream[2][stream[2].size() - 1][36] = 1'b1;
    add_all(1'b0);
    add_all(1'b0);
    wait_lanes();
  endtask

  // Lose lane 3's firing 2 start and cut lane 1's firing 2 after two lines, so that lane 1 discards a cut firing
  // and the lanes give up, then send two whole firings after the pause
  task automatic lost_cut();
    add_all(1'b1);
    for (int lane = 0; lane < LANES; lane++) add_firing(lane, 1'b0, lane == 1 ? 2 : 16);
    stream[3][stream[3].size() - 16 * LINE_SAMPLES][36] = 1'b0;
    add_all(1'b0);
    add_all(1'b0);
    wait_lanes();
    add_idle_all(RESYNC_CYCLES);
    add_all(1'b0);
    add_all(1'b0);
    wait_lanes();
  endtask

  // Cut lane 1's firing 2 after 15 lines and its firing 3 after two, back to back, so that the start after the
  // lane's own early start ends a firing of two lines and the lanes give up
  task automatic slip_cut();
    add_all(1'b1);
    for (int lane = 0; lane < LANES; lane++) add_firing(lane, 1'b0, lane == 1 ? 15 : 16);
    for (int lane = 0; lane < LANES; lane++) add_firing(lane, 1'b0, lane == 1 ? 2 : 16);
    add_all(1'b0);
    wait_lanes();
    add_idle_all(RESYNC_CYCLES);
    add_all(1'b0);
    add_all(1'b0);
    wait_lanes();
  endtask

  // Send firings 2 and 3 as one line on every lane, so that every count saturates and the join gives up with
  // every lane holding a start
  task automatic unsure_all();
    add_all(1'b1);
    for (int lane = 0; lane < LANES; lane++) add_firing(lane, 1'b0, 1);
    for (int lane = 0; lane < LANES; lane++) add_firing(lane, 1'b0, 1);
    add_all(1'b0);
    add_all(1'b0);
    wait_lanes();
    add_idle_all(RESYNC_CYCLES);
    add_all(1'b0);
    add_all(1'b0);
    wait_lanes();
  endtask

  // Drop rst_n in the cycle after a framer closes a firing, while its firing_done pulse still opens the firing
  // count's gate, and read every FIRINGS_b after the release: rst_n clears the counts, so each reads zero, and two
  // whole firings after the reset count two. A framer that kept its pulse through the reset counts a firing at the
  // first edge after the release.
  task automatic rst_n_at_firing_done();
    bit met = 1'b0;

    add_all(1'b1);
    add_all(1'b0);
    fork
      begin
        forever begin
          @(posedge clk);
          #1ns;
          if (dut.firing_done != 4'd0) break;
        end
        rst_n = 1'b0;
        met = 1'b1;
        $display("cycle %0d: rst_n falls 1.0 ns after the edge, firing_done %b", edge_count, dut.firing_done);
      end
    join_none
    while (!met) begin
      if (lanes_done()) begin
        $display("DIRECTED FAIL no firing_done pulse before the lanes ran out");
        $finish;
      end
      @(posedge clk);
    end
    clear_lanes();
    clk_cycles(16);
    @(posedge clk);
    #1ns rst_n = 1'b1;
    clk_cycles(RESYNC_CYCLES);
    check_firings(16'd0, "after rst_n");

    // Count two whole firings after the reset
    add_all(1'b1);
    add_all(1'b0);
    wait_lanes();
    check_firings(16'd2, "after two firings");
  endtask

  // read each FIRINGS_b and compare its count
  task automatic check_firings(logic [15:0] expected, string when);
    for (int lane = 0; lane < LANES; lane++) begin
      apb_access(1'b0, FIRINGS_ADDRESS + 12'(4 * lane), '0);
      if (apb_error || apb_read_data !== {16'd0, expected}) begin
        $display("DIRECTED FAIL FIRINGS_%0d reads %h %s, expected %h", lane, apb_read_data, when, {16'd0, expected});
        $finish;
      end
    end
    $display("cycle %0d: every FIRINGS_b reads %0d %s", edge_count, expected, when);
  endtask

  initial begin
    string name = "";

    void'($urandom(11));
    void'($value$plusargs("case=%s", name));
    start();

    case (name)
      "pause_after_compound": pause_after_compound();
      "bursts": bursts();
      "ready_toggles": ready_toggles();
      "lane_ends_early": lane_ends_early();
      "apb_after_rst_n": apb_after_rst_n();
      "apb_after_presetn": apb_after_presetn();
      "slip_in_stall": slip_in_stall();
      "slip_gives_up": slip_gives_up();
      "unsure_slip": unsure_slip();
      "start_at_stop": start_at_stop();
      "lost_cut": lost_cut();
      "slip_cut": slip_cut();
      "unsure_all": unsure_all();
      "rst_n_at_table_write": rst_n_at_table_write();
      "rst_n_at_firing_done": rst_n_at_firing_done();
      default: begin
        $display("DIRECTED FAIL no case %s", name);
        $finish;
      end
    endcase

    read_registers();
    $display("cycle %0d: %0d beats", edge_count, beats);
    if (beats == 0)
      $display("DIRECTED FAIL no beat");
    else
      $display("DIRECTED DONE %s", name);
    $finish;
  end

endmodule
