// Lane framer

module mltc_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        discard,
  input  logic        resync,
  input  logic        aligning,
  input  logic        draining,
  input  logic        bf_valid,
  input  logic [31:0] bf_data,
  input  logic [5:0]  bf_tag,
  output logic        bf_ready,
  output logic        pin_valid,
  input  logic        fifo_room,
  input  logic        fifo_spare_next,
  output logic        push,
  output logic [31:0] push_data,
  output logic [5:0]  push_tag,
  output logic [1:0]  error_count,
  output logic        firing_done,
  output logic        slip,
  output logic [12:0] discarded,
  output logic        holding,
  output logic        busy
);

  typedef enum logic [1:0] {
    WAIT_START,
    FIRING_OPEN,
    FIRING_CLOSED
  } mode_t;

  mode_t       mode;
  mode_t       mode_next;
  logic [11:0] position;
  logic [11:0] position_next;
  logic [3:0]  line_tag;
  logic [3:0]  line_tag_next;
  logic        overlong;
  logic        overlong_next;
  logic        padding;
  logic        padding_next;
  logic [31:0] pin_data;
  logic [5:0]  pin_tag;
  logic        offered;
  logic [1:0]  errors;
  logic        closing;
  logic        slip_next;
  logic        unsure_next;
  logic        held;
  logic        keep;
  logic        consumed;
  logic        cut_start;
  logic        cut_start_next;
  logic        unplaced;

  logic [1:0]  queued;
  logic [1:0]  queued_next;
  logic [1:0][37:0] queue;
  logic        write_slot;
  logic        read_slot;
  logic        arrival;
  logic        hold;
  logic        shift;
  logic        append;

  logic        replay;
  logic        candidate;
  logic [31:0] candidate_data;
  logic [5:0]  candidate_tag;
  logic        candidate_start;
  logic        line_open;
  logic        same_line;
  logic        missing_lines;
  logic        last_sample;
  logic [1:0]  slot_clk;

  // Register the lane at the pins. No reset is needed, since offered qualifies every sample.
  always_ff @(posedge clk) begin
    pin_valid <= bf_valid;
    pin_data <= bf_data;
    pin_tag <= bf_tag;
  end

  // Take the registered sample only if bf_ready was high when it was on the pins
  assign arrival = pin_valid && offered;

  // Pick the candidate, queued samples first. A start waits in the queue while the join drains after a slip.
  assign held = mode == WAIT_START && queued != 2'd0 && draining;
  assign replay = queued != 2'd0 && !padding && fifo_room && !held;
  assign candidate = replay || (queued == 2'd0 && !padding && arrival);
  assign {candidate_tag, candidate_data} = queued != 2'd0 ? queue[read_slot] : {pin_tag, pin_data};
  assign candidate_start = candidate_tag[5] || candidate_tag[4];

  // Keep the queue through a stop or a drop, but not through a resynchronization
  assign keep = discard && !resync;

  // The sample at the head that a stop or a drop takes, unless it is a firing start
  assign consumed = (queued != 2'd0 || arrival) && !candidate_start;

  // Find a start that no count can place. While the lane discards, position counts the firing that it discards,
  // and a start before four whole lines leaves the count short by about a firing. After the lane's own early
  // start, the next one is judged by the firing that the early start may have begun, unless the cut one is whole.
  assign unplaced = position != 12'd0 && (cut_start ? discarded < 13'd1023 : position[11:10] == 2'd0);

  // Locate it in the firing
  assign line_open = position[7:0] != 8'd0;
  assign same_line = candidate_tag[3:0] == line_tag;
  assign missing_lines = !line_open || position[11:8] != 4'd15;
  assign last_sample = position == 12'd4095;

  // Decide the repair
  always_comb begin
    mode_next = mode;
    position_next = position;
    line_tag_next = line_tag;
    overlong_next = overlong;
    padding_next = padding;
    hold = 1'b0;
    push = 1'b0;
    push_data = candidate_data;
    push_tag = {candidate_tag[5], candidate_start, candidate_tag[3:0]};
    errors = 2'd0;
    closing = 1'b0;
    slip_next = 1'b0;
    unsure_next = 1'b0;
    cut_start_next = cut_start;

    if (discard) begin
      // Hold a firing start that the lane has taken but not passed on as its next firing start, and drop any
      // other sample at the head. The firing that the lane then discards goes on from its position.
      mode_next = WAIT_START;
      position_next = keep ? position + {11'd0, consumed} : 12'd0;
      padding_next = 1'b0;
      hold = keep && candidate_start && (queued != 2'd0 || arrival);
      cut_start_next = keep && cut_start;
    end else if (padding) begin
      // Pad with zeros and the line's tag
      if (fifo_room) begin
        push = 1'b1;
        push_data = 32'd0;
        push_tag = {2'b00, line_tag};
        position_next = position + 12'd1;
        if (last_sample) begin
          mode_next = FIRING_CLOSED;
          padding_next = 1'b0;
          closing = 1'b1;
        end else if (position[7:0] == 8'd255) begin
          padding_next = 1'b0;
        end
      end
    end else if (candidate) begin
      case (mode)
        FIRING_OPEN: begin
          if (candidate_start) begin
            // Drop the early start and report a slip, since the lane may have gained a firing. Before four
            // whole lines the start may as well begin the firing after a cut one, and no count tells which.
            mode_next = WAIT_START;
            position_next = position + 12'd1;
            slip_next = 1'b1;
            unsure_next = position[11:10] == 2'd0;
            cut_start_next = 1'b1;
            errors = {1'b0, line_open} + {1'b0, missing_lines};
          end else if (!same_line && line_open) begin
            // Hold the next line's sample and complete the short line
            hold = 1'b1;
            padding_next = 1'b1;
            errors = 2'd1;
          end else if (line_open || !same_line) begin
            // Pass the sample
            push = 1'b1;
            position_next = position + 12'd1;
            if (!line_open) begin
              line_tag_next = candidate_tag[3:0];
              overlong_next = 1'b0;
            end
            if (last_sample) begin
              mode_next = FIRING_CLOSED;
              closing = 1'b1;
            end
          end else begin
            // Drop samples past the end of a whole line
            overlong_next = 1'b1;
            errors = {1'b0, !overlong};
          end
        end
        default: begin
          // Open a firing, or drop a sample after a closed firing and report a slip, since the lane may have
          // lost a firing start. A start that no count of discarded samples can place is dropped as an unsure
          // slip, and the lanes give up.
          if (candidate_start && draining) begin
            hold = 1'b1;
          end else if (candidate_start && mode == WAIT_START && unplaced) begin
            position_next = 12'd0;
            unsure_next = 1'b1;
            cut_start_next = 1'b0;
          end else if (candidate_start) begin
            push = 1'b1;
            position_next = 12'd1;
            line_tag_next = candidate_tag[3:0];
            overlong_next = 1'b0;
            mode_next = FIRING_OPEN;
            cut_start_next = 1'b0;
          end else if (mode == FIRING_CLOSED) begin
            // The dropped sample may begin a firing whose start was lost
            errors = 2'd1;
            mode_next = WAIT_START;
            position_next = 12'd1;
            slip_next = 1'b1;
          end else begin
            // Count the samples discarded while the lanes realign
            position_next = aligning ? position + 12'd1 : 12'd0;
          end
        end
      endcase
    end
  end

  // Queue a held sample and any sample that arrives behind it
  assign shift = discard ? keep && queued != 2'd0 && !hold : replay && !hold;
  assign append = arrival && (discard ? keep && (queued != 2'd0 || hold) : queued != 2'd0 || padding || hold);

  always_comb begin
    queued_next = queued;
    if (discard && !keep) begin
      queued_next = 2'd0;
    end else if (shift && !append) begin
      queued_next = queued - 2'd1;
    end else if (append && !shift) begin
      queued_next = queued + 2'd1;
    end
  end

  // Update the state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= WAIT_START;
      position <= 12'd0;
      line_tag <= 4'd0;
      overlong <= 1'b0;
      padding <= 1'b0;
      queued <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      offered <= 1'b0;
      bf_ready <= 1'b0;
      error_count <= 2'd0;
      firing_done <= 1'b0;
      slip <= 1'b0;
      discarded <= 13'd0;
      cut_start <= 1'b0;
    end else begin
      mode <= mode_next;
      position <= position_next;
      line_tag <= line_tag_next;
      overlong <= overlong_next;
      padding <= padding_next;
      queued <= queued_next;
      write_slot <= !(discard && !keep) && (write_slot ^ append);
      read_slot <= !(discard && !keep) && (read_slot ^ shift);
      offered <= bf_ready;
      // Leave room in the FIFO for the sample that may sit in the pin register when bf_ready falls
      bf_ready <= fifo_spare_next && queued_next == 2'd0 && !padding_next;
      error_count <= errors;
      firing_done <= closing;
      slip <= slip_next;
      cut_start <= cut_start_next;

      // Count the samples discarded while the lanes realign, from registers alone to keep the path short. An
      // unsure slip saturates the count, so that the lanes give up.
      if (unsure_next) begin
        discarded <= '1;
      end else if (!aligning) begin
        discarded <= 13'd0;
      end else if (arrival && queued == 2'd0 && !(pin_tag[5] || pin_tag[4]) && mode == WAIT_START && discarded != '1) begin
        discarded <= discarded + 13'd1;
      end
    end
  end

  // Write every arrival into the free slot, so that the enable waits for no decision. Only append keeps it.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (arrival && write_slot == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      queue[slot] <= {pin_tag, pin_data};
    end
  end

  // Report a sample still to pass, and any register away from its idle value
  assign holding = pin_valid || queued != 2'd0 || padding;
  assign busy = holding || !offered || !bf_ready || error_count != 2'd0 || firing_done || slip || discarded != 13'd0
                || cut_start;

  // Check that the queue never overflows
  always_ff @(posedge clk) begin
    assert (!(arrival && queued == 2'd2));
  end

endmodule
