// Status counters

module mltc_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  framer_errors,
  input  logic [3:0]  join_errors,
  input  logic [3:0]  firing_done,
  input  logic [3:0]  error_clear,
  output logic [63:0] error_count,
  output logic [3:0]  error_sticky,
  output logic [63:0] firing_count
);

  logic [1:0]  increment [4];
  logic [15:0] base [4];
  logic [16:0] sum [4];

  // Clear first, then count this cycle's errors
  always_comb begin
    for (int beam = 0; beam < 4; beam++) begin
      increment[beam] = framer_errors[2 * beam +: 2] + {1'b0, join_errors[beam]};
      base[beam] = error_clear[beam] ? 16'd0 : error_count[16 * beam +: 16];
      sum[beam] = {1'b0, base[beam]} + {15'd0, increment[beam]};
    end
  end

  // Update the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= 64'd0;
      error_sticky <= 4'd0;
      firing_count <= 64'd0;
    end else begin
      for (int beam = 0; beam < 4; beam++) begin
        error_count[16 * beam +: 16] <= sum[beam][16] ? 16'hFFFF : sum[beam][15:0];
        error_sticky[beam] <= (error_sticky[beam] && !error_clear[beam]) || increment[beam] != 2'd0;
        if (firing_done[beam]) begin
          firing_count[16 * beam +: 16] <= firing_count[16 * beam +: 16] + 16'd1;
        end
      end
    end
  end

endmodule
