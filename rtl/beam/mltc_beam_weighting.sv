// Weighted sum

module mltc_beam_weighting (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [5:0]         in_tag,
  input  logic [31:0]        new_sample,
  input  logic signed [19:0] rotated_i,
  input  logic signed [19:0] rotated_q,
  input  logic [11:0]        weight_new,
  input  logic [13:0]        weight_scaled,
  output logic               busy,
  output logic               out_valid,
  output logic [5:0]         out_tag,
  output logic [31:0]        out_data
);

  logic [4:1]      valid;
  logic [4:1][5:0] tag;
  logic [4:1]      stage_clk;
  logic [4:1]      stage_enable;

  // Valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[3:1], in_valid};
  end

  // Stage clocks
  // Index the enables from a vector, because Icarus rejects a generate-time
  // conditional on a port connection.
  assign stage_enable = {valid[3:1], in_valid};

  for (genvar stage = 1; stage <= 4; stage++) begin : g_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[stage]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  // Tag pipeline
  always_ff @(posedge stage_clk[1]) begin
    tag[1] <= in_tag;
  end

  for (genvar stage = 2; stage <= 4; stage++) begin : g_tag
    always_ff @(posedge stage_clk[stage]) begin
      tag[stage] <= tag[stage-1];
    end
  end

  // I in the upper half, Q in the lower
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] new_value;
    logic signed [19:0] rotated_value;
    logic signed [21:0] new_low;
    logic signed [21:0] new_high;
    logic [3:0][23:0]   rotated_slice;
    logic signed [27:0] new_product;
    logic signed [27:0] rotated_low;
    logic signed [25:0] rotated_high;
    logic signed [34:0] sum;
    logic signed [19:0] rounded;
    logic signed [15:0] saturated;

    assign new_value = new_sample[16*part +: 16];
    assign rotated_value = part == 1 ? rotated_i : rotated_q;

    // Partial products
    // The scaled weight is cut into 4-bit slices, because a 20-bit row times
    // seven weight bits did not fit in one cycle.
    always_ff @(posedge stage_clk[1]) begin
      new_low <= new_value * $signed({1'b0, weight_new[5:0]});
      new_high <= new_value * $signed({1'b0, weight_new[11:6]});
      for (int slice = 0; slice < 4; slice++)
        rotated_slice[slice] <= 24'(rotated_value * $signed({1'b0, 4'(weight_scaled >> (4 * slice))}));
    end

    // Partial sums
    // Fold the rounding constant into the new product here, which leaves
    // three operands for the sum.
    always_ff @(posedge stage_clk[2]) begin
      new_product <= 28'(new_low) + (28'(new_high) <<< 6) + 28'sd1024;
      rotated_low <= 28'($signed(rotated_slice[0])) + (28'($signed(rotated_slice[1])) <<< 4);
      rotated_high <= 26'($signed(rotated_slice[2])) + (26'($signed(rotated_slice[3])) <<< 4);
    end

    // Sum
    assign sum = (35'(new_product) <<< 4) + 35'(rotated_low) + (35'(rotated_high) <<< 8);

    always_ff @(posedge stage_clk[3]) begin
      rounded <= 20'(sum >>> 15);
    end

    // Saturate to 16 bits
    always_ff @(posedge stage_clk[4]) begin
      if (rounded > 20'sd32767)
        saturated <= 16'sh7fff;
      else if (rounded < -20'sd32768)
        saturated <= 16'sh8000;
      else
        saturated <= rounded[15:0];
    end

    assign out_data[16*part +: 16] = saturated;
  end

  assign busy = |valid;
  assign out_valid = valid[4];
  assign out_tag = tag[4];

endmodule
