// Line sequencer

module mltc_beam_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // Input handshake
  input  logic       in_valid,
  input  logic [1:0] in_flags,
  output logic       in_ready,
  output logic       accept,

  // Port A, applied at the accepting edge
  output logic       read_a,
  output logic [1:0] macro_a,
  output logic [8:0] address_a,

  // Position of the sample in the input register
  output logic       compound,
  output logic       segment_first,
  output logic       segment_last,

  // Port B, one stage ahead of the port B edge
  input  logic       trail_valid,
  input  logic [1:0] trail_flags,
  input  logic       store_valid,
  output logic       enable_b,
  output logic       write_b,
  output logic [1:0] macro_b,
  output logic [8:0] address_b,
  output logic       compound_b,
  output logic       first_b,
  output logic       segment_zero
);

  logic [7:0] sample;
  logic [3:0] line;
  logic       partner;
  logic       stored_lines;
  logic       firing_start;
  logic [7:0] next_sample;
  logic [3:0] next_line;
  logic       next_partner;
  logic [7:0] count_sample;
  logic [3:0] count_line;
  logic       read_count;
  logic       read_start;

  logic [7:0] sample_b;
  logic [3:0] line_b;
  logic       partner_b;
  logic       trail_start;

  // Input ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= 1'b1;
  end

  assign accept = in_valid && in_ready;

  // Position of the arriving sample
  // The counted position is formed from the registers alone, and the input
  // flags only choose between it and line 0, sample 0. This keeps the input
  // pins a few gates from the port A pins and the stored-lines flag.
  assign count_sample = sample + 8'd1;
  assign count_line = line + {3'd0, &sample};
  assign firing_start = in_flags[1] || in_flags[0];

  always_comb begin
    if (firing_start) begin
      next_sample = 8'd0;
      next_line = 4'd0;
      next_partner = read_start;
    end else begin
      next_sample = count_sample;
      next_line = count_line;
      next_partner = partner;
    end
  end

  // Port A counters and partner
  // Reset to line 15, sample 255 so that a first sample without a start flag
  // still lands on line 0, sample 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 8'hff;
      line <= 4'hf;
      partner <= 1'b0;
    end else if (accept) begin
      sample <= next_sample;
      line <= next_line;
      partner <= next_partner;
    end
  end

  // Stored-lines flag
  // A firing start lands on line 0, so only a counted position can reach the
  // first sample of line 8 or the last sample of line 15.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stored_lines <= 1'b0;
    else if (accept && !firing_start && line == 4'd7 && sample == 8'hff)
      stored_lines <= 1'b0;
    else if (accept && !firing_start && line == 4'd15 && sample == 8'hfe)
      stored_lines <= 1'b1;
  end

  // Read the partner only where one exists
  assign read_count = !count_line[3] && partner;
  assign read_start = stored_lines && !in_flags[1];
  assign read_a = accept && (firing_start ? read_start : read_count);
  assign macro_a = firing_start ? 2'd0 : count_line[2:1];
  assign address_a = {next_line[0], next_sample};

  assign compound = !line[3];
  assign segment_first = sample[3:0] == 4'd0;
  assign segment_last = sample[3:0] == 4'd15;

  assign trail_start = trail_flags[1] || trail_flags[0];

  // Port B counters and partner
  // The partner decision is copied when the firing start passes. The port A
  // register cannot have moved on by then, because a whole firing is 4,096
  // samples and port B trails by less than one line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_b <= 8'hff;
      line_b <= 4'hf;
      partner_b <= 1'b0;
    end else if (trail_valid && trail_start) begin
      sample_b <= 8'd0;
      line_b <= 4'd0;
      partner_b <= partner;
    end else if (trail_valid) begin
      sample_b <= sample_b + 8'd1;
      line_b <= line_b + {3'd0, &sample_b};
    end
  end

  // Write the store half, re-read the compound half
  assign enable_b = store_valid && (line_b[3] || partner_b);
  assign write_b = line_b[3];
  assign macro_b = line_b[2:1];
  assign address_b = {line_b[0], sample_b};

  assign compound_b = !line_b[3];
  assign first_b = sample_b[3:0] == 4'd0;

  // Segment zero of the sample leaving port B
  // Load only as the sample leaves, so that the flag holds while the root
  // clock gate is closed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      segment_zero <= 1'b0;
    else if (store_valid)
      segment_zero <= sample_b[7:4] == 4'd0;
  end

endmodule
