// Vectoring CORDIC

module mltc_beam_vectoring (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [20:0] sum_re,
  input  logic signed [20:0] sum_im,
  output logic signed [15:0] theta
);

  localparam int ITERATIONS = mltc_pkg::VECTOR_ITERATIONS;

  logic               busy;
  logic [3:0]         iteration;
  logic               zero;
  logic signed [23:0] wide_re;
  logic signed [23:0] wide_im;
  logic signed [23:0] start_x;
  logic signed [23:0] start_y;
  logic signed [15:0] start_z;
  logic signed [23:0] x;
  logic signed [23:0] y;
  logic signed [15:0] z;
  logic signed [23:0] shifted_x;
  logic signed [23:0] shifted_y;
  logic signed [15:0] angle;
  logic signed [23:0] next_x;
  logic signed [23:0] next_y;
  logic signed [15:0] next_z;
  logic               vector_clk;

  // Fold into the right half-plane
  always_comb begin
    wide_re = 24'(sum_re);
    wide_im = 24'(sum_im);
    zero = sum_re == 21'sd0 && sum_im == 21'sd0;
    if (!sum_re[20]) begin
      start_x = wide_re;
      start_y = wide_im;
      start_z = 16'sd0;
    end else if (!sum_im[20]) begin
      start_x = wide_im;
      start_y = -wide_re;
      start_z = 16'sd16384;
    end else begin
      start_x = -wide_im;
      start_y = wide_re;
      start_z = -16'sd16384;
    end
  end

  // Micro-rotation
  always_comb begin
    shifted_x = x >>> iteration;
    shifted_y = y >>> iteration;
    angle = mltc_pkg::arctangent(int'(iteration));
    if (!y[23]) begin
      next_x = x + shifted_y;
      next_y = y - shifted_x;
      next_z = z + angle;
    end else begin
      next_x = x - shifted_y;
      next_y = y + shifted_x;
      next_z = z - angle;
    end
  end

  // Iteration control
  // A zero sum starts no iterations, so theta stays at the folded angle 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      iteration <= 4'd0;
    end else if (start) begin
      busy <= !zero;
      iteration <= 4'd0;
    end else if (busy) begin
      busy <= iteration != 4'(ITERATIONS - 1);
      iteration <= iteration + 4'd1;
    end
  end

  // Datapath
  clock_gate u_gate (
    .clk        (clk),
    .enable     (start || busy),
    .test_enable(scan_en),
    .gated_clk  (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (start) begin
      x <= start_x;
      y <= start_y;
      z <= start_z;
    end else begin
      x <= next_x;
      y <= next_y;
      z <= next_z;
    end
  end

  // Hold the result in z until the next start
  // The next start comes at least 20 cycles after the next segment's first
  // sample was accepted, one cycle after the phase register takes this value.
  assign theta = z;

endmodule
