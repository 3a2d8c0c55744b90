// Segment correlator

module mltc_beam_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Flags of the sample in the input register
  input  logic               in_valid,
  input  logic               segment_first,
  input  logic               segment_last,

  // Upper bytes of I and Q, one stage later
  input  logic [15:0]        new_coarse,
  input  logic [15:0]        stored_coarse,

  output logic               segment_done,
  output logic signed [20:0] sum_re,
  output logic signed [20:0] sum_im
);

  logic [3:1] valid;
  logic [3:1] first;
  logic [3:1] last;

  logic signed [7:0]  new_i;
  logic signed [7:0]  new_q;
  logic signed [7:0]  stored_i;
  logic signed [7:0]  stored_q;
  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;
  logic signed [16:0] product_re;
  logic signed [16:0] product_im;
  logic signed [20:0] next_sum_re;
  logic signed [20:0] next_sum_im;

  logic truncate_clk;
  logic product_clk;
  logic sum_clk;

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      segment_done <= 1'b0;
    end else begin
      valid <= {valid[2:1], in_valid};
      segment_done <= valid[3] && last[3];
    end
  end

  // Segment flags
  // Load each stage only behind a valid sample, so that every flag holds
  // its value while the root clock gate is closed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      last <= '0;
    end else begin
      if (in_valid) begin
        first[1] <= segment_first;
        last[1] <= segment_last;
      end
      if (valid[1]) begin
        first[2] <= first[1];
        last[2] <= last[1];
      end
      if (valid[2]) begin
        first[3] <= first[2];
        last[3] <= last[2];
      end
    end
  end

  // Truncation to 8 bits
  clock_gate u_gate_truncate (
    .clk        (clk),
    .enable     (valid[1]),
    .test_enable(scan_en),
    .gated_clk  (truncate_clk)
  );

  always_ff @(posedge truncate_clk) begin
    new_i <= new_coarse[15:8];
    new_q <= new_coarse[7:0];
    stored_i <= stored_coarse[15:8];
    stored_q <= stored_coarse[7:0];
  end

  // Conjugate product
  always_comb begin
    product_ii = new_i * stored_i;
    product_qq = new_q * stored_q;
    product_qi = new_q * stored_i;
    product_iq = new_i * stored_q;
  end

  clock_gate u_gate_product (
    .clk        (clk),
    .enable     (valid[2]),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_re <= product_ii + product_qq;
    product_im <= product_qi - product_iq;
  end

  // Segment sums
  always_comb begin
    if (first[3]) begin
      next_sum_re = 21'(product_re);
      next_sum_im = 21'(product_im);
    end else begin
      next_sum_re = sum_re + 21'(product_re);
      next_sum_im = sum_im + 21'(product_im);
    end
  end

  clock_gate u_gate_sum (
    .clk        (clk),
    .enable     (valid[3]),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= next_sum_re;
    sum_im <= next_sum_im;
  end

endmodule
