// Lane join and admission

module mltc_join (
  input  logic         clk,
  input  logic         data_clk,
  input  logic         rst_n,
  input  logic [3:0]   pin_valid,
  input  logic [3:0]   head_valid,
  input  logic [127:0] head_data,
  input  logic [23:0]  head_tag,
  input  logic         credit,
  input  logic [3:0]   slip,
  input  logic [51:0]  discarded,
  output logic         pop,
  output logic         credit_wait,
  output logic [3:0]   flush,
  output logic [3:0]   discard,
  output logic         resync,
  output logic         aligning,
  output logic         draining,
  output logic         padding,
  output logic         compound_admit,
  output logic         admit_valid,
  output logic [127:0] admit_data,
  output logic [5:0]   admit_tag,
  output logic         table_read,
  output logic [7:0]   table_address,
  output logic [3:0]   join_errors
);

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    PAD,
    ALIGN
  } state_t;

  state_t      state;
  logic [5:0]  idle_cycles;
  logic [11:0] position;
  logic [11:0] head_position;
  logic [3:0]  line_tag;
  logic [3:0]  tag_differs;
  logic [3:0]  behind;
  logic [3:0]  behind_next;
  logic        line_start;
  logic        all_valid;
  logic        admit;
  logic        slipped;
  logic        drained;
  logic        go_on;
  logic [3:0]  drop;
  logic [3:0]  head_starts;
  logic        restart;
  logic        saturated;

  // Compare the lanes
  assign all_valid = &head_valid;
  assign head_position = head_tag[4] && !padding ? 12'd0 : position;
  assign line_start = head_position[7:0] == 8'd0;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      tag_differs[lane] = head_tag[6 * lane +: 4] != head_tag[3:0];
      head_starts[lane] = head_tag[6 * lane + 4];
    end
  end

  assign saturated = discarded[12:0] == '1 || discarded[25:13] == '1 || discarded[38:26] == '1 || discarded[51:39] == '1;

  // After a slip, admit what every lane passed on, then complete the firing with zero samples
  assign slipped = |slip;
  assign drained = state == DRAIN && !all_valid;
  assign padding = state == PAD || (drained && position != 12'd0);

  // Release the lanes together once each holds a firing start and they discarded about as many samples.
  // Drop the start of a lane that discarded far fewer, since it is a firing behind. A saturated count places no
  // lane, so the lanes never go on beside one.
  // The drop is registered to keep the FIFO heads off the framers' paths, and nothing is decided while one is
  // under way.
  assign go_on = state == ALIGN && all_valid && behind == 4'd0 && head_starts == 4'hF && drop == 4'd0 && !saturated;

  // Admit the heads, or zero samples, but nothing while the FIFOs are emptied for a resynchronization. Store-half
  // samples need no credit.
  assign admit = (all_valid && (state != ALIGN || go_on) && !resync || padding) && (head_position[11] || credit);
  assign pop = admit && !padding;

  // Report the heads held back only for the merger's credit
  assign credit_wait = all_valid && (state != ALIGN || go_on) && !resync && !padding && !(head_position[11] || credit);
  assign compound_admit = admit && !head_position[11];

  // Stop every lane but those that slipped, hold their starts until the FIFOs are drained, and clear the FIFOs
  // then. A lane that slips again during the realignment is cleared at once.
  assign aligning = state != RUN || slipped;
  assign draining = state == DRAIN || (state == RUN && slipped);
  assign discard = {4{resync}} | ({4{slipped && state == RUN}} & ~slip) | drop;
  assign flush = {4{resync || drained}} | drop | (slip & {4{state != RUN}});

  // Find the lanes that discarded far fewer samples than another, comparing every pair at once to keep the
  // path short. Each count stops once its lane holds a start, so the registered result is current when the
  // last start arrives.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      behind_next[lane] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (14'(discarded[13 * lane +: 13]) + 14'(mltc_pkg::ALIGN_SPREAD) < 14'(discarded[13 * other +: 13])) begin
          behind_next[lane] = 1'b1;
        end
      end
    end
  end

  // Resynchronize after reset, and realign after a slip. This state stays on the free-running clock,
  // because it must count idle cycles while everything else waits for traffic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUN;
      resync <= 1'b1;
      idle_cycles <= 6'd0;
      behind <= 4'd0;
      restart <= 1'b0;
      drop <= 4'd0;
    end else begin
      behind <= behind_next;
      drop <= state == ALIGN && all_valid && drop == 4'd0 ? behind | ~head_starts : 4'd0;

      // Mark the first firing start after a slip
      if (state == RUN && slipped) begin
        restart <= 1'b1;
      end else if (pop && head_starts[0]) begin
        restart <= 1'b0;
      end

      case (state)
        RUN: begin
          if (slipped) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!all_valid) begin
            if (!padding || (admit && position == 12'd4095)) begin
              state <= ALIGN;
            end else begin
              state <= PAD;
            end
            idle_cycles <= 6'd0;
          end
        end
        PAD: begin
          if (admit && position == 12'd4095) begin
            state <= ALIGN;
          end
        end
        default: begin
          if (go_on && admit) begin
            state <= RUN;
          end else if (saturated) begin
            // Give up when a lane has discarded two firings or took a start that no count can place, and
            // resynchronize as after reset
            state <= RUN;
            resync <= 1'b1;
            idle_cycles <= 6'd0;
          end else if (head_valid == 4'd0 || (pin_valid & ~head_valid) != 4'd0) begin
            idle_cycles <= 6'd0;
          end else if (idle_cycles == 6'(mltc_pkg::RESYNC_IDLE_CYCLES - 1)) begin
            // Give up when some lanes hold a start and the others go quiet
            state <= RUN;
            resync <= 1'b1;
            idle_cycles <= 6'd0;
          end else begin
            idle_cycles <= idle_cycles + 6'd1;
          end
        end
      endcase

      if (resync) begin
        if (pin_valid != 4'd0) begin
          idle_cycles <= 6'd0;
        end else if (idle_cycles == 6'(mltc_pkg::RESYNC_IDLE_CYCLES - 1)) begin
          resync <= 1'b0;
          idle_cycles <= 6'd0;
        end else begin
          idle_cycles <= idle_cycles + 6'd1;
        end
      end
    end
  end

  // Count positions and errors
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 12'd0;
      admit_valid <= 1'b0;
      join_errors <= 4'd0;
    end else begin
      if (admit) begin
        position <= head_position + 12'd1;
      end
      admit_valid <= admit;
      join_errors <= tag_differs & {4{pop && line_start}};
    end
  end

  // Clear the table read only at a clock edge, since the weight table's macro takes its enable from it
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      table_read <= 1'b0;
    end else begin
      table_read <= admit && head_position[3:0] == 4'd0;
    end
  end

  // Register the samples with lane 0's tag. The first firing after a slip is marked as a frame start.
  always_ff @(posedge data_clk) begin
    admit_data <= padding ? 128'd0 : head_data;
    admit_tag <= padding ? {2'b00, line_tag} : {head_tag[5] || (restart && head_tag[4]), head_tag[4:0]};
    table_address <= {padding ? line_tag : head_tag[3:0], head_position[7:4]};
    if (pop) begin
      line_tag <= head_tag[3:0];
    end
  end

endmodule
