// Rotation CORDIC

module mltc_beam_rotator #(
  parameter int STAGES = mltc_pkg::ROTATOR_STAGES
) (
  input  logic               clk,
  input  logic               scan_en,

  // Quarter-turn stage first, then one enable a micro-rotation
  input  logic [STAGES:0]    stage_enable,
  input  logic [31:0]        stored_sample,
  input  logic signed [15:0] phase,
  output logic signed [19:0] rotated_i,
  output logic signed [19:0] rotated_q
);

  logic signed [19:0] sample_i;
  logic signed [19:0] sample_q;
  logic signed [19:0] folded_x;
  logic signed [19:0] folded_y;
  logic signed [15:0] folded_z;
  logic signed [19:0] fold_x;
  logic signed [19:0] fold_y;
  logic signed [15:0] fold_z;
  logic               fold_clk;
  logic signed [19:0] x [STAGES+1];
  logic signed [19:0] y [STAGES+1];
  logic signed [15:0] z [STAGES];

  // Quarter turn into range
  // This takes a stage of its own because the negation and the first
  // micro-rotation are two carry chains behind the SRAM capture mux.
  always_comb begin
    sample_i = {{2{stored_sample[31]}}, stored_sample[31:16], 2'b00};
    sample_q = {{2{stored_sample[15]}}, stored_sample[15:0], 2'b00};
    if (phase > 16'sd16384) begin
      folded_x = -sample_q;
      folded_y = sample_i;
      folded_z = phase - 16'sd16384;
    end else if (phase < -16'sd16384) begin
      folded_x = sample_q;
      folded_y = -sample_i;
      folded_z = phase + 16'sd16384;
    end else begin
      folded_x = sample_i;
      folded_y = sample_q;
      folded_z = phase;
    end
  end

  clock_gate u_gate_fold (
    .clk        (clk),
    .enable     (stage_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_x <= folded_x;
    fold_y <= folded_y;
    fold_z <= folded_z;
  end

  assign x[0] = fold_x;
  assign y[0] = fold_y;
  assign z[0] = fold_z;

  // Micro-rotation stages
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic signed [19:0] next_x;
    logic signed [19:0] next_y;
    logic signed [19:0] x_reg;
    logic signed [19:0] y_reg;
    logic               stage_clk;

    always_comb begin
      if (!z[stage][15]) begin
        next_x = x[stage] - (y[stage] >>> stage);
        next_y = y[stage] + (x[stage] >>> stage);
      end else begin
        next_x = x[stage] + (y[stage] >>> stage);
        next_y = y[stage] - (x[stage] >>> stage);
      end
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[stage+1]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      x_reg <= next_x;
      y_reg <= next_y;
    end

    assign x[stage+1] = x_reg;
    assign y[stage+1] = y_reg;

    // Residual angle, not needed after the last stage
    if (stage < STAGES - 1) begin : g_angle
      localparam logic signed [15:0] ANGLE = mltc_pkg::arctangent(stage);

      logic signed [15:0] z_reg;

      always_ff @(posedge stage_clk) begin
        if (!z[stage][15])
          z_reg <= z[stage] - ANGLE;
        else
          z_reg <= z[stage] + ANGLE;
      end

      assign z[stage+1] = z_reg;
    end
  end

  assign rotated_i = x[STAGES];
  assign rotated_q = y[STAGES];

endmodule
