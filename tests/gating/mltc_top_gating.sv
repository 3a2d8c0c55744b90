// Gated against ungated top

module mltc_top_gating (
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         presetn,
  input logic [3:0]   bf_valid,
  input logic [3:0]   bf_ready,
  input logic [127:0] bf_data,
  input logic [23:0]  bf_tag,
  input logic         sc_valid,
  input logic         sc_ready,
  input logic [127:0] sc_data,
  input logic [5:0]   sc_tag,
  input logic [11:0]  apb_paddr,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr,
  input logic         test_mode,
  input logic         scan_en,
  input logic [19:0]  scan_in,
  input logic [19:0]  scan_out
);

  logic [3:0]   open_bf_ready;
  logic         open_sc_valid;
  logic [127:0] open_sc_data;
  logic [5:0]   open_sc_tag;
  logic [31:0]  open_apb_prdata;
  logic         open_apb_pready;
  logic         open_apb_pslverr;
  logic [19:0]  open_scan_out;

  mltc_top_ungated u_ungated (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .bf_valid   (bf_valid),
    .bf_ready   (open_bf_ready),
    .bf_data    (bf_data),
    .bf_tag     (bf_tag),
    .sc_valid   (open_sc_valid),
    .sc_ready   (sc_ready),
    .sc_data    (open_sc_data),
    .sc_tag     (open_sc_tag),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (open_apb_prdata),
    .apb_pready (open_apb_pready),
    .apb_pslverr(open_apb_pslverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (open_scan_out)
  );

  // Compare the clk side at every rising edge of clk
  gating_compare #(.WIDTH(4), .NAME("bf_ready")) u_bf_ready (
    .clock(clk), .active(1'b1), .gated(bf_ready), .ungated(open_bf_ready)
  );

  gating_compare #(.WIDTH(1), .NAME("sc_valid")) u_sc_valid (
    .clock(clk), .active(1'b1), .gated(sc_valid), .ungated(open_sc_valid)
  );

  gating_compare #(.WIDTH(128), .NAME("sc_data")) u_sc_data (
    .clock(clk), .active(1'b1), .gated(sc_data), .ungated(open_sc_data)
  );

  gating_compare #(.WIDTH(6), .NAME("sc_tag")) u_sc_tag (
    .clock(clk), .active(1'b1), .gated(sc_tag), .ungated(open_sc_tag)
  );

  gating_compare #(.WIDTH(20), .NAME("scan_out")) u_scan_out (
    .clock(clk), .active(1'b1), .gated(scan_out), .ungated(open_scan_out)
  );

  // Compare the APB side at every rising edge of pclk
  gating_compare #(.WIDTH(32), .NAME("apb_prdata"), .CLOCK("pclk")) u_apb_prdata (
    .clock(pclk), .active(1'b1), .gated(apb_prdata), .ungated(open_apb_prdata)
  );

  gating_compare #(.WIDTH(1), .NAME("apb_pready"), .CLOCK("pclk")) u_apb_pready (
    .clock(pclk), .active(1'b1), .gated(apb_pready), .ungated(open_apb_pready)
  );

  gating_compare #(.WIDTH(1), .NAME("apb_pslverr"), .CLOCK("pclk")) u_apb_pslverr (
    .clock(pclk), .active(1'b1), .gated(apb_pslverr), .ungated(open_apb_pslverr)
  );

  // Report the verdict
  longint clk_cycles = 0;
  longint pclk_cycles = 0;

  always @(posedge clk) clk_cycles++;

  always @(posedge pclk) pclk_cycles++;

  final begin
    if (clk_cycles == 0 || pclk_cycles == 0)
      $display("GATING FAIL mltc_top: %0d clk and %0d pclk cycles compared", clk_cycles, pclk_cycles);
    else if (!gating_pkg::failed)
      $display("GATING PASS mltc_top: %0d clk and %0d pclk cycles, no difference", clk_cycles, pclk_cycles);
  end

endmodule

bind mltc_top mltc_top_gating u_gating (.*);
