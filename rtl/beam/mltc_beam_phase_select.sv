// Rotator phase select

module mltc_beam_phase_select (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load,
  input  logic               segment_zero,
  input  logic signed [15:0] theta,
  output logic signed [15:0] phase
);

  logic phase_clk;

  // Load as a segment's first sample is captured from port B
  // Loading any earlier would change the phase under the previous segment's
  // last sample when the two arrive back to back.
  clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (segment_zero)
      phase <= 16'sd0;
    else
      phase <= theta;
  end

endmodule
