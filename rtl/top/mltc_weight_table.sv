// Weight table

module mltc_weight_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        table_read,
  input  logic [7:0]  table_address,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic        access_grant,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        pair_valid,
  output logic [23:0] pair_data,
  output logic        pair_due,
  output logic        busy
);

  localparam int OFFSET = mltc_pkg::WEIGHT_OFFSET;

  logic [31:0]       table_data;
  logic [OFFSET-1:0] present;
  logic [1:0]        access_stage;
  logic [1:0][23:0]  pairs;
  logic              push_index;
  logic              pop_index;
  logic [1:0]        pair_clk;

  // Give broadcast reads priority over register accesses
  assign access_grant = access_request && !table_read;

  sram_1p_256x32 u_table (
    .clk        (clk),
    .read       (table_read || (access_grant && !access_write)),
    .write      (access_grant && access_write),
    .address    (table_read ? table_address : access_address),
    .write_data (access_write_data),
    .read_data  (table_data)
  );

  // Return register accesses two cycles after the grant
  assign access_done = access_stage[1];
  assign access_read_data = table_data;

  // Track reads through the macro and up to the partition pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= '0;
      access_stage <= 2'd0;
      push_index <= 1'b0;
      pop_index <= 1'b0;
    end else begin
      present <= {present[OFFSET-2:0], table_read};
      access_stage <= {access_stage[0], access_grant};
      if (present[1]) begin
        push_index <= !push_index;
      end
      if (present[OFFSET-1]) begin
        pop_index <= !pop_index;
      end
    end
  end

  // Hold up to two pairs, since zone starts are at least 16 cycles apart
  for (genvar slot = 0; slot < 2; slot++) begin : g_pair
    clock_gate u_gate_pair (
      .clk         (clk),
      .enable      (present[1] && push_index == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[slot])
    );

    always_ff @(posedge pair_clk[slot]) begin
      pairs[slot] <= table_data[23:0];
    end
  end

  // Present the pair at the weight offset after the partitions take the zone's first sample.
  // The request register and the pin register match the two admit registers, so the
  // shift length is exactly the offset.
  assign pair_valid = present[OFFSET-1];
  assign pair_data = pairs[pop_index];

  // Report reads and accesses still in the pipelines
  assign pair_due = present != '0;
  assign busy = pair_due || access_stage != 2'd0;

endmodule
