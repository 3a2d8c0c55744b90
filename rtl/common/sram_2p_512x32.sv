// Two-port 512x32 SRAM

module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Port A
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,
  output logic        a_read_valid,

  // Port B
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data,
  output logic        b_read_valid
);

  logic        a_read;
  logic        b_read;
  logic        a_pending;
  logic        b_pending;
  logic [31:0] a_macro_data;
  logic [31:0] b_macro_data;
  logic        a_capture_clk;
  logic        b_capture_clk;

  assign a_read = a_enable && !a_write;
  assign b_read = b_enable && !b_write;

  // Macro, BIST disabled
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (a_enable),
    .A_WEN      (a_write),
    .A_REN      (a_read),
    .A_ADDR     (a_address),
    .A_DIN      (a_write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (a_macro_data),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (b_enable),
    .B_WEN      (b_write),
    .B_REN      (b_read),
    .B_ADDR     (b_address),
    .B_DIN      (b_write_data),
    .B_DLY      (1'b1),
    .B_DOUT     (b_macro_data),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

  // Read tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_pending <= 1'b0;
      b_pending <= 1'b0;
      a_read_valid <= 1'b0;
      b_read_valid <= 1'b0;
    end else begin
      a_pending <= a_read;
      b_pending <= b_read;
      a_read_valid <= a_pending;
      b_read_valid <= b_pending;
    end
  end

  // Capture flops
  // The macro output settles about 6.6 ns after the edge at the slow corner,
  // so nothing may sit between it and these flops. Their clock runs only in
  // the cycle after a read, which is the only cycle with fresh data.
  clock_gate u_gate_a (
    .clk        (clk),
    .enable     (a_pending),
    .test_enable(scan_en),
    .gated_clk  (a_capture_clk)
  );

  clock_gate u_gate_b (
    .clk        (clk),
    .enable     (b_pending),
    .test_enable(scan_en),
    .gated_clk  (b_capture_clk)
  );

  always_ff @(posedge a_capture_clk) begin
    a_read_data <= a_macro_data;
  end

  always_ff @(posedge b_capture_clk) begin
    b_read_data <= b_macro_data;
  end

endmodule
