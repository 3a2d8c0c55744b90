// Top reset X check

`ifndef XCHECK_DUT
`define XCHECK_DUT mltc_top
`endif

module mltc_top_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real PCLK_PERIOD_NS = 25.0;
  localparam int  LANES = 4;
  localparam int  LINE_SAMPLES = 256;
  localparam int  RESYNC_CYCLES = 80;
  localparam int  DRAIN_CYCLES = 200;
  localparam int  WATCHDOG_NS = 200000;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] ERROR_ADDRESS = 12'h010;
  localparam logic [11:0] FIRINGS_ADDRESS = 12'h020;
  localparam logic [11:0] WEIGHT_ADDRESS = 12'h400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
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

  bit           clk_checks_on = 1'b0;
  bit           pclk_checks_on = 1'b0;
  bit           stop_lanes = 1'b0;
  bit           read_access = 1'b0;
  int           sent [LANES];
  int           beats = 0;

  `XCHECK_DUT dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .bf_valid   (bf_valid),
    .bf_ready   (bf_ready),
    .bf_data    (bf_data),
    .bf_tag     (bf_tag),
    .sc_valid   (sc_valid),
    .sc_ready   (sc_ready),
    .sc_data    (sc_data),
    .sc_tag     (sc_tag),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run the clocks, pclk offset so that the edges do not line up
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Watch the outputs
  xcheck_monitor #(.NAME("bf_ready"), .WIDTH(4))
    u_bf_ready (.clk(clk), .enable(clk_checks_on), .qualifier(1'b1), .value(bf_ready));
  xcheck_monitor #(.NAME("sc_valid"))
    u_sc_valid (.clk(clk), .enable(clk_checks_on), .qualifier(1'b1), .value(sc_valid));
  xcheck_monitor #(.NAME("apb_pready"))
    u_apb_pready (.clk(pclk), .enable(pclk_checks_on), .qualifier(1'b1), .value(apb_pready));
  xcheck_monitor #(.NAME("apb_pslverr"))
    u_apb_pslverr (.clk(pclk), .enable(pclk_checks_on), .qualifier(1'b1), .value(apb_pslverr));
  xcheck_monitor #(.NAME("sc_data"), .WIDTH(128), .CONTROL(1'b0))
    u_sc_data (.clk(clk), .enable(clk_checks_on), .qualifier(sc_valid), .value(sc_data));
  xcheck_monitor #(.NAME("sc_tag"), .WIDTH(6), .CONTROL(1'b0))
    u_sc_tag (.clk(clk), .enable(clk_checks_on), .qualifier(sc_valid), .value(sc_tag));
  xcheck_monitor #(.NAME("apb_prdata"), .WIDTH(32), .CONTROL(1'b0))
    u_apb_prdata (.clk(pclk), .enable(pclk_checks_on), .qualifier(read_access && apb_pready && !apb_pslverr),
                  .value(apb_prdata));

  // Count output beats
  always @(posedge clk) begin
    if (sc_valid === 1'b1 && sc_ready) beats++;
  end

  // Stall the output one cycle in five
  always @(negedge clk) begin
    sc_ready = ($urandom_range(0, 4) != 0);
  end

  // Run one APB transfer
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    read_access = !write;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    read_access = 1'b0;
    apb_pwdata = $urandom();
  endtask

  task automatic apb_read(input logic [11:0] address, input string name);
    logic [31:0] value;
    logic        error;
    apb_transfer(1'b0, address, 32'd0, value, error);
    $display("xcheck: read %s = %h, pslverr %b, at %0.3f ns", name, value, error, $realtime);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic        error;
    apb_transfer(1'b1, address, data, value, error);
  endtask

  // Send one lane's samples, each held until it transfers
  task automatic send_lane(input int lane, input int lines, input bit frame);
    for (int line = 0; line < lines && !stop_lanes; line++) begin
      for (int sample = 0; sample < LINE_SAMPLES && !stop_lanes; sample++) begin
        if ((sent[lane] % (5 + lane)) == 4) begin
          bf_valid[lane] = 1'b0;
          @(negedge clk);
        end
        bf_valid[lane] = 1'b1;
        bf_data[32 * lane +: 32] = $urandom();
        // Alternate the line tag between 0 and 1, whose weights are written
        bf_tag[6 * lane +: 6] = {frame && line == 0 && sample == 0, line == 0 && sample == 0, 4'(line % 2)};
        do @(posedge clk); while (bf_ready[lane] !== 1'b1 && !stop_lanes);
        @(negedge clk);
        sent[lane]++;
      end
    end
    bf_valid[lane] = 1'b0;
  endtask

  task automatic send_firing(input int lines, input bit frame);
    fork
      send_lane(0, lines, frame);
      send_lane(1, lines, frame);
      send_lane(2, lines, frame);
      send_lane(3, lines, frame);
    join
  endtask

  task automatic pulse_rst_n(input int cycles);
    @(negedge clk);
    #(CLK_PERIOD_NS / 4.0);
    rst_n = 1'b0;
    $display("xcheck: rst_n asserted at %0.3f ns", $realtime);
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %0.3f ns", $realtime);
  endtask

  // Run the sequence
  initial begin
    $display("xcheck: clk period %0.3f ns, pclk period %0.3f ns", CLK_PERIOD_NS, PCLK_PERIOD_NS);

    // Assert both resets before the first edge, so that no clock edge initializes a flop beforehand
    #1;
    rst_n = 1'b0;
    clk_checks_on = 1'b1;
    $display("xcheck: rst_n asserted at %0.3f ns", $realtime);
    #1;
    presetn = 1'b0;
    pclk_checks_on = 1'b1;
    $display("xcheck: presetn asserted at %0.3f ns", $realtime);
    bf_valid = '1;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    $display("xcheck: presetn released at %0.3f ns", $realtime);
    apb_read(ID_ADDRESS, "ID");
    apb_read(ERROR_ADDRESS, "ERROR_0 in clk reset");
    @(negedge clk);
    bf_valid = '0;
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %0.3f ns", $realtime);

    // Write the weights of line tags 0 and 1
    for (int word = 0; word < 32; word++)
      apb_write(WEIGHT_ADDRESS + 12'(4 * word), {8'd0, 12'd1024 + 12'(word * 29), 12'd1024 + 12'(word * 17)});
    apb_read(WEIGHT_ADDRESS + 12'd4, "WEIGHT[1]");
    $display("xcheck: 32 weight words written by %0.3f ns", $realtime);

    // Send a whole firing, then cut the next one by a reset
    @(negedge clk);
    repeat (RESYNC_CYCLES) @(negedge clk);
    $display("xcheck: firing 0 at %0.3f ns", $realtime);
    send_firing(16, 1'b1);
    $display("xcheck: firing 1 at %0.3f ns", $realtime);
    fork
      send_firing(3, 1'b0);
      begin
        repeat (600) @(negedge clk);
        stop_lanes = 1'b1;
        pulse_rst_n(3);
      end
    join
    stop_lanes = 1'b0;
    apb_read(ERROR_ADDRESS, "ERROR_0");

    // Cut an access to the clk domain by presetn
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = FIRINGS_ADDRESS;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    $display("xcheck: presetn asserted in an access at %0.3f ns", $realtime);
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    $display("xcheck: presetn released at %0.3f ns", $realtime);
    apb_read(FIRINGS_ADDRESS, "FIRINGS_0");

    // Send traffic after the reset
    repeat (RESYNC_CYCLES) @(negedge clk);
    $display("xcheck: firing 2 at %0.3f ns, after a reset in traffic", $realtime);
    send_firing(2, 1'b1);
    repeat (DRAIN_CYCLES) @(negedge clk);

    u_bf_ready.report();
    u_sc_valid.report();
    u_apb_pready.report();
    u_apb_pslverr.report();
    u_sc_data.report();
    u_sc_tag.report();
    u_apb_prdata.report();
    $display("xcheck: %0d samples sent a lane, %0d beats out, %0d clk edges checked",
             sent[0], beats, u_sc_valid.edges);
    if (u_bf_ready.failures() + u_sc_valid.failures() + u_apb_pready.failures() + u_apb_pslverr.failures() == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(WATCHDOG_NS * 1.0);
    $display("xcheck: FAIL watchdog at %0d ns, bf_ready %b, apb_pready %b", WATCHDOG_NS, bf_ready, apb_pready);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
