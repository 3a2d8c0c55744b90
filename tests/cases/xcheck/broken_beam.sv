// Partition stand-in with an unreset valid

module xcheck_broken_beam (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [5:0]  in_tag,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [5:0]  out_tag,
  input  logic        wt_valid,
  input  logic [23:0] wt_data
);

  logic [3:0] count;

  assign scan_out = scan_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= 1'b1;
  end

  // The count has no reset, so out_valid turns unknown once samples arrive
  always_ff @(posedge clk) begin
    if (in_valid && in_ready)
      count <= count + 4'd1;
    out_valid <= in_valid && in_ready && count == 4'd15;
    out_data <= in_data;
    out_tag <= in_tag;
  end

endmodule
