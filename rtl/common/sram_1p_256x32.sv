// Single-port 256x32 memory

module sram_1p_256x32 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic        clocked;
  logic        selected;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read || write),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Capture straight from the macro, since its data settles late in the cycle
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // Check that the controls of a selected macro change only at rising clk edges. A change while the macro is
  // deselected is allowed, because the clock gate upstream holds clk back at the edge where a broadcast read or a
  // register access first arrives. Unknown values pass, so that power-up is not judged.
  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  always @(read or write or address) begin
    assert (!(clocked === 1'b1 && clk === 1'b0 && selected === 1'b1))
      else $fatal(1, "A_MEN, A_WEN, A_REN or A_ADDR changed between rising clk edges with the macro selected");
    selected = read || write;
  end

endmodule
