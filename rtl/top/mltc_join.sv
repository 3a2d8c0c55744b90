// Lane join and admission

module mltc_join (
  input  logic         clk,
  input  logic         data_clk,
  input  logic         rst_n,
  input  logic [3:0]   pin_valid,
  input  logic [3:0]   head_valid,
  input  logic [127:0] head_data,
  input  logic [23:0]  head_tag,
  input  logic         credit,
  output logic         pop,
  output logic         flush,
  output logic         discard,
  output logic         compound_admit,
  output logic         admit_valid,
  output logic [127:0] admit_data,
  output logic [5:0]   admit_tag,
  output logic         table_read,
  output logic [7:0]   table_address,
  output logic [3:0]   join_errors
);

  logic        resync;
  logic [5:0]  idle_cycles;
  logic [11:0] position;
  logic [11:0] head_position;
  logic [3:0]  start_flags;
  logic [3:0]  flag_differs;
  logic [3:0]  tag_differs;
  logic        line_start;
  logic        all_valid;
  logic        mismatch;
  logic        admit;

  // Compare the lanes
  assign all_valid = &head_valid;
  assign head_position = start_flags[0] ? 12'd0 : position;
  assign line_start = head_position[7:0] == 8'd0;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      start_flags[lane] = head_tag[6 * lane + 4];
      flag_differs[lane] = start_flags[lane] != start_flags[0];
      tag_differs[lane] = head_tag[6 * lane +: 4] != head_tag[3:0];
    end
  end

  // Admit or drop, with store-half samples needing no credit
  assign mismatch = all_valid && (|flag_differs);
  assign admit = all_valid && !mismatch && (head_position[11] || credit);
  assign pop = admit;
  assign discard = resync || mismatch;
  assign flush = discard;
  assign compound_admit = admit && !head_position[11];

  // Resynchronize after reset or a mismatch. This state stays on the free-running clock, because it
  // must count idle cycles while everything else waits for traffic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b1;
      idle_cycles <= 6'd0;
    end else if (mismatch) begin
      resync <= 1'b1;
      idle_cycles <= 6'd0;
    end else if (resync) begin
      if (pin_valid != 4'd0) begin
        idle_cycles <= 6'd0;
      end else if (idle_cycles == 6'(mltc_pkg::RESYNC_IDLE_CYCLES - 1)) begin
        resync <= 1'b0;
        idle_cycles <= 6'd0;
      end else begin
        idle_cycles <= idle_cycles + 6'd1;
      end
    end
  end

  // Count positions and errors
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 12'd0;
      admit_valid <= 1'b0;
      join_errors <= 4'd0;
    end else begin
      if (admit) begin
        position <= head_position + 12'd1;
      end
      admit_valid <= admit;
      join_errors <= (flag_differs & {4{mismatch}}) | (tag_differs & {4{admit && line_start}});
    end
  end

  // Clear the broadcast read at an edge, since it drives the weight table's macro
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      table_read <= 1'b0;
    end else begin
      table_read <= admit && head_position[3:0] == 4'd0;
    end
  end

  // Register the samples with lane 0's tag
  always_ff @(posedge data_clk) begin
    admit_data <= head_data;
    admit_tag <= head_tag[5:0];
    table_address <= {head_tag[3:0], head_position[7:4]};
  end

endmodule
