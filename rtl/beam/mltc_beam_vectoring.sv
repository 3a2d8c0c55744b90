// Vectoring CORDIC

module mltc_beam_vectoring (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [20:0] sum_re,
  input  logic signed [20:0] sum_im,
  output logic               busy,
  output logic signed [15:0] theta
);

  localparam int ITERATIONS = mltc_pkg::VECTOR_ITERATIONS;
  localparam logic [ITERATIONS-1:0] FIRST_STEP = 1;

  logic [ITERATIONS-1:0] step;
  logic [ITERATIONS-1:0] step_low;
  logic                  zero;
  logic signed [23:0]    wide_re;
  logic signed [23:0]    wide_im;
  logic signed [23:0]    start_x;
  logic signed [23:0]    start_y;
  logic signed [15:0]    start_z;
  logic signed [23:0]    x;
  logic signed [23:0]    y;
  logic signed [15:0]    z;
  logic                  y_positive;
  logic signed [23:0]    shifted_x;
  logic signed [23:0]    shifted_y;
  logic signed [15:0]    angle;
  logic signed [23:0]    next_x;
  logic signed [23:0]    next_y;
  logic signed [15:0]    next_z;
  logic                  vector_clk;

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
  // The shift selects and the sign of y come straight from flops. The one-hot
  // step is kept twice, once active low so that synthesis cannot merge the
  // copies, and the sign of y has a flop of its own. A binary count and the
  // sign bit of y each drove about 60 loads through buffer trees.
  always_comb begin
    shifted_x = '0;
    shifted_y = '0;
    angle = '0;
    for (int index = 0; index < ITERATIONS; index++) begin
      if (!step_low[index])
        shifted_x = shifted_x | (x >>> index);
      if (step[index]) begin
        shifted_y = shifted_y | (y >>> index);
        angle = angle | mltc_pkg::arctangent(index);
      end
    end
    if (y_positive) begin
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
      step <= '0;
      step_low <= '1;
    end else if (start) begin
      busy <= !zero;
      step <= FIRST_STEP;
      step_low <= ~FIRST_STEP;
    end else if (busy) begin
      busy <= !step[ITERATIONS-1];
      step <= {step[ITERATIONS-2:0], 1'b0};
      step_low <= {step_low[ITERATIONS-2:0], 1'b1};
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
      y_positive <= !start_y[23];
    end else begin
      x <= next_x;
      y <= next_y;
      z <= next_z;
      y_positive <= !next_y[23];
    end
  end

  // Hold the result in z until the next start
  // The next start comes at least 20 cycles after the next segment's first
  // sample was accepted, one cycle after the phase register takes this value.
  assign theta = z;

endmodule
