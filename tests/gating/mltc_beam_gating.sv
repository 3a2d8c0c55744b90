// Gated against ungated partition

module mltc_beam_gating (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [3:0]  scan_in,
  input logic [3:0]  scan_out,
  input logic        in_valid,
  input logic        in_ready,
  input logic [31:0] in_data,
  input logic [5:0]  in_tag,
  input logic        out_valid,
  input logic [31:0] out_data,
  input logic [5:0]  out_tag,
  input logic        wt_valid,
  input logic [23:0] wt_data
);

  logic [3:0]  open_scan_out;
  logic        open_in_ready;
  logic        open_out_valid;
  logic [31:0] open_out_data;
  logic [5:0]  open_out_tag;

  mltc_beam_ungated u_ungated (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (open_scan_out),
    .in_valid (in_valid),
    .in_ready (open_in_ready),
    .in_data  (in_data),
    .in_tag   (in_tag),
    .out_valid(open_out_valid),
    .out_data (open_out_data),
    .out_tag  (open_out_tag),
    .wt_valid (wt_valid),
    .wt_data  (wt_data)
  );

  // Compare at every rising edge of clk
  gating_compare #(.WIDTH(1), .NAME("in_ready")) u_in_ready (
    .clock(clk), .active(1'b1), .gated(in_ready), .ungated(open_in_ready)
  );

  gating_compare #(.WIDTH(1), .NAME("out_valid")) u_out_valid (
    .clock(clk), .active(1'b1), .gated(out_valid), .ungated(open_out_valid)
  );

  gating_compare #(.WIDTH(32), .NAME("out_data")) u_out_data (
    .clock(clk), .active(out_valid), .gated(out_data), .ungated(open_out_data)
  );

  gating_compare #(.WIDTH(6), .NAME("out_tag")) u_out_tag (
    .clock(clk), .active(out_valid), .gated(out_tag), .ungated(open_out_tag)
  );

  gating_compare #(.WIDTH(4), .NAME("scan_out")) u_scan_out (
    .clock(clk), .active(1'b1), .gated(scan_out), .ungated(open_scan_out)
  );

  // Report the verdict
  longint cycles = 0;

  always @(posedge clk) cycles++;

  final begin
    if (cycles == 0)
      $display("GATING FAIL mltc_beam: no clk cycle compared");
    else if (!gating_pkg::failed)
      $display("GATING PASS mltc_beam: %0d clk cycles, no difference", cycles);
  end

endmodule

bind mltc_beam mltc_beam_gating u_gating (.*);
