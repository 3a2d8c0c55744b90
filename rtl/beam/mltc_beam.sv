// Beam compounding partition

module mltc_beam (
  input  logic        clk,
  input  logic        rst_n,

  // Scan
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // New samples
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [5:0]  in_tag,

  // Compounded samples
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [5:0]  out_tag,

  // Weight pair of a zone
  input  logic        wt_valid,
  input  logic [23:0] wt_data
);

  localparam int STAGES = mltc_pkg::ROTATOR_STAGES;

  // Port B trails port A by the correlator (3 cycles) and the vectoring
  // CORDIC (load and 14 iterations), so a segment's phase is ready when its
  // successor's first sample leaves the capture flop.
  localparam int READ_DELAY = 18;

  // Stages 0 to READ_DELAY - 1 ahead of port B, the rest up to the weighting
  localparam int FRONT_LENGTH = READ_DELAY;
  localparam int BACK_LENGTH = STAGES + 3;

  // Back-line stage of a zone's first sample while its pair is presented
  localparam int PAIR_TAP = mltc_pkg::WEIGHT_OFFSET - 1 - READ_DELAY;

  logic                         accept;
  logic                         read_a;
  logic [1:0]                   macro_a;
  logic [8:0]                   address_a;
  logic                         compound;
  logic                         segment_first;
  logic                         segment_last;
  logic                         enable_b;
  logic                         write_b;
  logic [1:0]                   macro_b;
  logic [8:0]                   address_b;
  logic                         compound_b;
  logic                         first_b;
  logic                         segment_zero;
  logic [31:0]                  stored_b;
  logic                         segment_done;
  logic signed [20:0]           sum_re;
  logic signed [20:0]           sum_im;
  logic signed [15:0]           theta;
  logic signed [15:0]           phase;
  logic signed [19:0]           rotated_i;
  logic signed [19:0]           rotated_q;
  logic [11:0]                  weight_new;
  logic [13:0]                  weight_scaled;
  logic                         weighted_valid;
  logic [5:0]                   weighted_tag;
  logic [31:0]                  weighted_data;
  logic                         output_clk;
  logic                         vectoring_busy;
  logic                         weight_busy;
  logic                         weighting_busy;
  logic                         core_busy;
  logic                         core_clk;

  // Delay line taps and port A are read in part only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                  stored_a;
  logic [FRONT_LENGTH-1:0]      front_valid;
  logic [FRONT_LENGTH-1:0][37:0] front_data;
  logic [BACK_LENGTH-1:0]       back_valid;
  logic [BACK_LENGTH-1:0][38:0] back_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic unused_scan;

  // Scan chains are stitched in the netlist
  assign scan_out = 4'd0;
  assign unused_scan = ^scan_in;

  // Root clock gate
  // The enable takes in_valid and wt_valid straight from the pins, so the
  // gate passes the edge that takes a sample or a pair. in_ready resets low
  // and can only load 1 through an open gate, so it counts as busy.
  assign core_busy = !in_ready
                  || |front_valid
                  || |back_valid
                  || vectoring_busy
                  || weight_busy
                  || weighting_busy
                  || out_valid;

  clock_gate u_gate_core (
    .clk        (clk),
    .enable     (in_valid || wt_valid || core_busy),
    .test_enable(scan_en),
    .gated_clk  (core_clk)
  );

  mltc_beam_sequencer u_sequencer (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_flags     (in_tag[5:4]),
    .in_ready     (in_ready),
    .accept       (accept),
    .read_a       (read_a),
    .macro_a      (macro_a),
    .address_a    (address_a),
    .compound     (compound),
    .segment_first(segment_first),
    .segment_last (segment_last),
    .trail_valid  (front_valid[FRONT_LENGTH-2]),
    .trail_flags  (front_data[FRONT_LENGTH-2][37:36]),
    .store_valid  (front_valid[FRONT_LENGTH-1]),
    .enable_b     (enable_b),
    .write_b      (write_b),
    .macro_b      (macro_b),
    .address_b    (address_b),
    .compound_b   (compound_b),
    .first_b      (first_b),
    .segment_zero (segment_zero)
  );

  // Input register and front delay line
  mltc_beam_delay_line #(
    .WIDTH (38),
    .LENGTH(FRONT_LENGTH)
  ) u_front (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (accept),
    .in_data    ({in_tag, in_data}),
    .stage_valid(front_valid),
    .stage_data (front_data)
  );

  mltc_beam_line_memory u_line_memory (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_a      (read_a),
    .macro_a     (macro_a),
    .address_a   (address_a),
    .stored_a    (stored_a),
    .enable_b    (enable_b),
    .write_b     (write_b),
    .macro_b     (macro_b),
    .address_b   (address_b),
    .write_data_b(front_data[FRONT_LENGTH-1][31:0]),
    .stored_b    (stored_b)
  );

  mltc_beam_correlator u_correlator (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (front_valid[0] && compound),
    .segment_first(segment_first),
    .segment_last (segment_last),
    .new_coarse   ({front_data[1][31:24], front_data[1][15:8]}),
    .stored_coarse({stored_a[31:24], stored_a[15:8]}),
    .segment_done (segment_done),
    .sum_re       (sum_re),
    .sum_im       (sum_im)
  );

  mltc_beam_vectoring u_vectoring (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .start  (segment_done),
    .sum_re (sum_re),
    .sum_im (sum_im),
    .busy   (vectoring_busy),
    .theta  (theta)
  );

  // Back delay line, compound samples only
  mltc_beam_delay_line #(
    .WIDTH (39),
    .LENGTH(BACK_LENGTH)
  ) u_back (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (front_valid[FRONT_LENGTH-1] && compound_b),
    .in_data    ({first_b, front_data[FRONT_LENGTH-1]}),
    .stage_valid(back_valid),
    .stage_data (back_data)
  );

  mltc_beam_phase_select u_phase_select (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .load        (back_valid[0] && back_data[0][38]),
    .segment_zero(segment_zero),
    .theta       (theta),
    .phase       (phase)
  );

  mltc_beam_rotator #(
    .STAGES(STAGES)
  ) u_rotator (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .stage_enable (back_valid[STAGES+1:1]),
    .stored_sample(stored_b),
    .phase        (phase),
    .rotated_i    (rotated_i),
    .rotated_q    (rotated_q)
  );

  mltc_beam_weight_capture u_weight_capture (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wt_valid     (wt_valid),
    .wt_data      (wt_data),
    .pair_expected(back_valid[PAIR_TAP]),
    .zone_start   (back_valid[STAGES+1] && back_data[STAGES+1][38]),
    .busy         (weight_busy),
    .weight_new   (weight_new),
    .weight_scaled(weight_scaled)
  );

  mltc_beam_weighting u_weighting (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (back_valid[STAGES+2]),
    .in_tag       (back_data[STAGES+2][37:32]),
    .new_sample   (back_data[STAGES+2][31:0]),
    .rotated_i    (rotated_i),
    .rotated_q    (rotated_q),
    .weight_new   (weight_new),
    .weight_scaled(weight_scaled),
    .busy         (weighting_busy),
    .out_valid    (weighted_valid),
    .out_tag      (weighted_tag),
    .out_data     (weighted_data)
  );

  // Output register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= weighted_valid;
  end

  clock_gate u_gate_output (
    .clk        (core_clk),
    .enable     (weighted_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= weighted_data;
    out_tag <= weighted_tag;
  end

endmodule
