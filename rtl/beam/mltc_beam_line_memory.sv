// Line memory

module mltc_beam_line_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Port A, compound half reads
  input  logic        read_a,
  input  logic [1:0]  macro_a,
  input  logic [8:0]  address_a,
  output logic [31:0] stored_a,

  // Port B, store half writes and compound half reads
  input  logic        enable_b,
  input  logic        write_b,
  input  logic [1:0]  macro_b,
  input  logic [8:0]  address_b,
  input  logic [31:0] write_data_b,
  output logic [31:0] stored_b
);

  logic [3:0][31:0] read_data_a;
  logic [3:0][31:0] read_data_b;
  logic [3:0]       read_valid_a;
  logic [3:0]       read_valid_b;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    sram_2p_512x32 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .a_enable    (read_a && macro_a == 2'(macro)),
      .a_write     (1'b0),
      .a_address   (address_a),
      .a_write_data(32'd0),
      .a_read_data (read_data_a[macro]),
      .a_read_valid(read_valid_a[macro]),
      .b_enable    (enable_b && macro_b == 2'(macro)),
      .b_write     (write_b),
      .b_address   (address_b),
      .b_write_data(write_data_b),
      .b_read_data (read_data_b[macro]),
      .b_read_valid(read_valid_b[macro])
    );
  end

  // Merge the fresh reads
  // A sample with no partner issues no read, so it comes out as zero here.
  always_comb begin
    stored_a = 32'd0;
    stored_b = 32'd0;
    for (int macro = 0; macro < 4; macro++) begin
      stored_a = stored_a | (read_data_a[macro] & {32{read_valid_a[macro]}});
      stored_b = stored_b | (read_data_b[macro] & {32{read_valid_b[macro]}});
    end
  end

endmodule
