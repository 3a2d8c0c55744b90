// Output stage

module mltc_output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [5:0]   in_tag,
  output logic         in_ready,
  output logic         sc_valid,
  input  logic         sc_ready,
  output logic [127:0] sc_data,
  output logic [5:0]   sc_tag
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic [5:0]   skid_tag;
  logic         output_free;
  logic         data_clk;
  logic         skid_clk;

  // Register the ready so that sc_ready stops here
  assign in_ready = !skid_valid;
  assign output_free = !sc_valid || sc_ready;

  // Load the output or the skid register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      sc_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Load the output register whenever it is free
  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (output_free),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sc_data <= skid_valid ? skid_data : in_data;
    sc_tag <= skid_valid ? skid_tag : in_tag;
  end

  // Load the skid register on every beat, which keeps sc_ready off its enable
  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_tag <= in_tag;
  end

  // Check that nothing arrives while the skid register is full
  always_ff @(posedge clk) begin
    assert (!(in_valid && skid_valid));
  end

endmodule
