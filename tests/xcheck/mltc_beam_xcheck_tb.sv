// Partition reset X check

`ifndef XCHECK_DUT
`define XCHECK_DUT mltc_beam
`endif

module mltc_beam_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 8.695;
  localparam int  LINE_SAMPLES = 256;
  localparam int  FIRING_SAMPLES = 4096;
  localparam int  ZONE_SAMPLES = 16;
  localparam int  WEIGHT_DELAY = 24;
  localparam int  DRAIN_CYCLES = 80;
  localparam int  WATCHDOG_CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic [5:0]  in_tag = '0;
  logic        out_valid;
  logic [31:0] out_data;
  logic [5:0]  out_tag;
  logic        wt_valid = 1'b0;
  logic [23:0] wt_data = '0;

  bit          checks_on = 1'b0;
  int          edge_count = 0;
  int          position = 0;
  int          pending [$];
  int          sent = 0;

  `XCHECK_DUT dut (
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

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Watch the outputs
  xcheck_monitor #(.NAME("in_ready"))  u_in_ready  (.clk(clk), .enable(checks_on), .qualifier(1'b1), .value(in_ready));
  xcheck_monitor #(.NAME("out_valid")) u_out_valid (.clk(clk), .enable(checks_on), .qualifier(1'b1), .value(out_valid));
  xcheck_monitor #(.NAME("out_data"), .WIDTH(32), .CONTROL(1'b0))
    u_out_data (.clk(clk), .enable(checks_on), .qualifier(out_valid), .value(out_data));
  xcheck_monitor #(.NAME("out_tag"), .WIDTH(6), .CONTROL(1'b0))
    u_out_tag (.clk(clk), .enable(checks_on), .qualifier(out_valid), .value(out_tag));

  // Schedule a weight pair 24 edges after each zone's first sample
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      position = 0;
      pending.delete();
    end else if (in_valid && in_ready === 1'b1) begin
      if (in_tag[4]) position = 0;
      if (position % ZONE_SAMPLES == 0) pending.push_back(edge_count + WEIGHT_DELAY);
      position = (position + 1) % FIRING_SAMPLES;
    end
  end

  always @(negedge clk) begin
    wt_valid = 1'b0;
    if (pending.size() > 0 && pending[0] == edge_count + 1) begin
      void'(pending.pop_front());
      wt_valid = 1'b1;
      wt_data = {12'd1024 + 12'($urandom_range(0, 1023)), 12'd1024 + 12'($urandom_range(0, 1023))};
    end
  end

  // Drive idle cycles with known data
  task automatic idle(input int cycles);
    repeat (cycles) begin
      in_valid = 1'b0;
      in_data = $urandom();
      in_tag = 6'($urandom());
      @(negedge clk);
    end
  endtask

  // Offer one sample and hold it until it transfers
  task automatic offer(input logic [5:0] tag);
    in_valid = 1'b1;
    in_data = $urandom();
    in_tag = tag;
    do @(posedge clk); while (in_ready !== 1'b1);
    @(negedge clk);
    sent++;
  endtask

  // Send lines of a firing, with a bubble every seventh sample
  task automatic send_lines(input int lines, input bit start, input bit frame);
    for (int line = 0; line < lines; line++) begin
      for (int sample = 0; sample < LINE_SAMPLES; sample++) begin
        if ((sent % 7) == 6) idle(1);
        offer({frame && line == 0 && sample == 0, start && line == 0 && sample == 0, 4'(line)});
      end
    end
  endtask

  task automatic assert_reset(input int cycles);
    rst_n = 1'b0;
    checks_on = 1'b1;
    $display("xcheck: rst_n asserted at %0.3f ns", $realtime);
    @(negedge clk);
    in_valid = 1'b1;
    in_tag = 6'b110000;
    repeat (cycles) @(negedge clk);
    in_valid = 1'b0;
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %0.3f ns", $realtime);
  endtask

  // Run the sequence
  initial begin
    $display("xcheck: clk period %0.3f ns", PERIOD_NS);
    // Assert the reset before the first edge, so that no clock edge initializes a flop beforehand
    #1;
    assert_reset(6);
    idle(3);

    // Send the first firing without a start flag, which the partition must not need after reset
    $display("xcheck: firing 0 at %0.3f ns, without a start flag", $realtime);
    send_lines(16, 1'b0, 1'b0);
    $display("xcheck: firing 1 at %0.3f ns, compound half against stored lines", $realtime);
    send_lines(3, 1'b1, 1'b0);
    for (int sample = 0; sample < 100; sample++) offer(6'd3);

    #(PERIOD_NS / 4.0);
    assert_reset(3);
    idle(2);
    $display("xcheck: firing 2 at %0.3f ns, after a reset in traffic", $realtime);
    send_lines(2, 1'b1, 1'b1);
    idle(DRAIN_CYCLES);

    u_in_ready.report();
    u_out_valid.report();
    u_out_data.report();
    u_out_tag.report();
    $display("xcheck: %0d samples sent, %0d edges checked", sent, u_in_ready.edges);
    if (u_in_ready.failures() + u_out_valid.failures() == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("xcheck: FAIL watchdog after %0d cycles, in_ready is %b", WATCHDOG_CYCLES, in_ready);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
