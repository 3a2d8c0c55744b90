// Sample delay line

module mltc_beam_delay_line #(
  parameter int WIDTH = 38,
  parameter int LENGTH = 19
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic [WIDTH-1:0]             in_data,
  output logic [LENGTH-1:0]            stage_valid,
  output logic [LENGTH-1:0][WIDTH-1:0] stage_data
);

  for (genvar stage = 0; stage < LENGTH; stage++) begin : g_stage
    logic             previous_valid;
    logic [WIDTH-1:0] previous_data;
    logic             valid;
    logic [WIDTH-1:0] data;
    logic             stage_clk;

    if (stage == 0) begin : g_head
      assign previous_valid = in_valid;
      assign previous_data = in_data;
    end else begin : g_body
      assign previous_valid = stage_valid[stage-1];
      assign previous_data = stage_data[stage-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        valid <= 1'b0;
      else
        valid <= previous_valid;
    end

    // Load only behind a valid sample
    clock_gate u_gate (
      .clk        (clk),
      .enable     (previous_valid),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= previous_data;
    end

    assign stage_valid[stage] = valid;
    assign stage_data[stage] = data;
  end

endmodule
