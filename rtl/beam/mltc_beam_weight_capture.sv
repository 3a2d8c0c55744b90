// Weight capture

module mltc_beam_weight_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wt_valid,
  input  logic [23:0] wt_data,

  // Valid compound sample one stage short of the pair's edge
  input  logic        pair_expected,

  // The zone's first sample enters the last rotator stage
  input  logic        zone_start,

  // Gain multiply still to load
  output logic        busy,

  output logic [11:0] weight_new,
  output logic [13:0] weight_scaled
);

  localparam logic [7:0] GAIN_LOW = 8'(mltc_pkg::GAIN_INVERSE % 256);
  localparam logic [7:0] GAIN_HIGH = 8'(mltc_pkg::GAIN_INVERSE / 256);

  logic        take_pair;
  logic        pair_taken;
  logic [11:0] held_new;
  logic [11:0] held_stored;
  logic [19:0] product_low;
  logic [19:0] product_high;
  logic [13:0] scaled;
  logic        hold_clk;
  logic        partial_clk;
  logic        active_clk;

  // Holding register
  // The pair of zone k arrives 24 cycles after its first sample, and the next
  // pair at least 16 cycles later, so at least 40 cycles after that sample.
  // The sample reaches the active register after R + 20 cycles, at most 36,
  // so the held pair cannot be overwritten before it is taken. Pairs of the
  // store half find no valid sample and are dropped.
  assign take_pair = wt_valid && pair_expected;

  clock_gate u_gate_hold (
    .clk        (clk),
    .enable     (take_pair),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_new <= wt_data[23:12];
    held_stored <= wt_data[11:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pair_taken <= 1'b0;
    else
      pair_taken <= take_pair;
  end

  // Gain compensation, first half
  // Split the constant multiply by bytes of the constant, one cycle each, so
  // that neither cycle holds more than five partial products.
  clock_gate u_gate_partial (
    .clk        (clk),
    .enable     (pair_taken),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    product_low <= held_stored * GAIN_LOW;
    product_high <= held_stored * GAIN_HIGH;
  end

  assign busy = pair_taken;

  // Gain compensation, second half
  assign scaled = 14'(({8'd0, product_low} + {product_high, 8'd0}) >> 14);

  // Active pair
  clock_gate u_gate_active (
    .clk        (clk),
    .enable     (zone_start),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    weight_new <= held_new;
    weight_scaled <= scaled;
  end

endmodule
