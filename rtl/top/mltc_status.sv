// Status counters

module mltc_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  framer_errors,
  input  logic [3:0]  join_errors,
  input  logic [3:0]  firing_done,
  input  logic [3:0]  error_clear,
  input  logic        sc_valid,
  input  logic        sc_ready,
  input  logic        credit_wait,
  input  logic        status_clear,
  output logic [63:0] error_count,
  output logic [3:0]  error_sticky,
  output logic [63:0] firing_count,
  output logic [15:0] stall_count,
  output logic [14:0] wait_count,
  output logic        stall_sticky
);

  logic [1:0]  increment [4];
  logic [15:0] base [4];
  logic [16:0] sum [4];

  logic        output_stall;
  logic [15:0] stall_base;
  logic [14:0] wait_base;
  logic        output_clk;

  // Clear first, then count this cycle's errors
  always_comb begin
    for (int beam = 0; beam < 4; beam++) begin
      increment[beam] = framer_errors[2 * beam +: 2] + {1'b0, join_errors[beam]};
      base[beam] = error_clear[beam] ? 16'd0 : error_count[16 * beam +: 16];
      sum[beam] = {1'b0, base[beam]} + {15'd0, increment[beam]};
    end
  end

  // Update the counters, each behind its own gate
  for (genvar beam = 0; beam < 4; beam++) begin : g_beam
    logic error_clk;
    logic firing_clk;

    clock_gate u_gate_errors (
      .clk         (clk),
      .enable      (increment[beam] != 2'd0 || error_clear[beam]),
      .test_enable (scan_en),
      .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk or negedge rst_n) begin
      if (!rst_n) begin
        error_count[16 * beam +: 16] <= 16'd0;
        error_sticky[beam] <= 1'b0;
      end else begin
        error_count[16 * beam +: 16] <= sum[beam][16] ? 16'hFFFF : sum[beam][15:0];
        error_sticky[beam] <= (error_sticky[beam] && !error_clear[beam]) || increment[beam] != 2'd0;
      end
    end

    clock_gate u_gate_firings (
      .clk         (clk),
      .enable      (firing_done[beam]),
      .test_enable (scan_en),
      .gated_clk   (firing_clk)
    );

    always_ff @(posedge firing_clk or negedge rst_n) begin
      if (!rst_n) begin
        firing_count[16 * beam +: 16] <= 16'd0;
      end else begin
        firing_count[16 * beam +: 16] <= firing_count[16 * beam +: 16] + 16'd1;
      end
    end
  end

  // Find the stall at the output port
  assign output_stall = sc_valid && !sc_ready;

  // Clear the output status first, then count this cycle's stall and wait
  assign stall_base = status_clear ? 16'd0 : stall_count;
  assign wait_base = status_clear ? 15'd0 : wait_count;

  // Open the output status gate while a beat is offered, since only then can the port stall
  clock_gate u_gate_output_status (
    .clk         (clk),
    .enable      (sc_valid || credit_wait || status_clear),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= 16'd0;
      stall_sticky <= 1'b0;
      wait_count <= 15'd0;
    end else begin
      if (output_stall && stall_base != 16'hFFFF) begin
        stall_count <= stall_base + 16'd1;
      end else begin
        stall_count <= stall_base;
      end
      stall_sticky <= (stall_sticky && !status_clear) || output_stall;
      if (credit_wait && wait_base != 15'h7FFF) begin
        wait_count <= wait_base + 15'd1;
      end else begin
        wait_count <= wait_base;
      end
    end
  end

endmodule
