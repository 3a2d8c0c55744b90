// BOTEIN-MLTC top

module mltc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [3:0]   bf_valid,
  output logic [3:0]   bf_ready,
  input  logic [127:0] bf_data,
  input  logic [23:0]  bf_tag,
  output logic         sc_valid,
  input  logic         sc_ready,
  output logic [127:0] sc_data,
  output logic [5:0]   sc_tag,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic         clk_reset_n;
  logic         pclk_reset_n;
  logic         clk_alive;

  logic [3:0]   lane_clk;
  logic         fifo_clk;
  logic         join_clk;
  logic         to_beam_clk;
  logic         weight_to_beam_clk;
  logic         from_beam_clk;
  logic         merger_clk;
  logic         output_clk;
  logic         table_clk;
  logic         data_enable;
  logic         data_enable_next;
  logic         table_enable;
  logic         table_enable_next;
  logic [5:0]   in_flight;
  logic [3:0]   framer_holding;
  logic [3:0]   framer_busy;
  logic         compound_admit;
  logic         merger_busy;
  logic         pair_due;
  logic         table_busy;
  logic         table_take;

  logic [3:0]   pin_valid;
  logic [3:0]   fifo_push;
  logic [127:0] fifo_push_data;
  logic [23:0]  fifo_push_tag;
  logic [3:0]   fifo_room;
  logic [3:0]   fifo_spare_next;
  logic [3:0]   head_valid;
  logic [127:0] head_data;
  logic [23:0]  head_tag;
  logic [7:0]   framer_errors;
  logic [3:0]   firing_done;
  logic         pop;
  logic         credit_wait;
  logic [3:0]   flush;
  logic [3:0]   discard;
  logic         resync;
  logic         aligning;
  logic         draining;
  logic         join_padding;
  logic [3:0]   framer_slip;
  logic [51:0]  discarded;
  logic         credit;

  logic         admit_valid;
  logic [127:0] admit_data;
  logic [5:0]   admit_tag;
  logic [3:0]   join_errors;
  logic         table_read;
  logic [7:0]   table_address;

  logic [3:0]   beam_in_valid;
  logic [3:0]   beam_in_ready;
  logic [127:0] beam_in_data;
  logic [23:0]  beam_in_tag;
  logic [3:0]   beam_out_valid;
  logic [127:0] beam_out_data;
  logic [23:0]  beam_out_tag;
  logic [3:0]   beam_wt_valid;
  logic [95:0]  beam_wt_data;
  logic [3:0]   lane_valid;
  logic [127:0] lane_data;
  logic [23:0]  lane_tag;
  logic         pair_valid;
  logic [23:0]  pair_data;

  logic         merged_valid;
  logic [127:0] merged_data;
  logic [5:0]   merged_tag;
  logic         output_ready;

  logic [63:0]  error_count;
  logic [3:0]   error_sticky;
  logic [63:0]  firing_count;
  logic [3:0]   error_clear;
  logic [15:0]  stall_count;
  logic [14:0]  wait_count;
  logic         stall_sticky;
  logic         status_clear;

  logic         request;
  logic [8:0]   hold_address;
  logic         hold_write;
  logic [31:0]  hold_write_data;
  logic         acknowledge;
  logic [31:0]  read_data;
  logic         access_request;
  logic         access_write;
  logic [7:0]   access_address;
  logic [31:0]  access_write_data;
  logic         access_grant;
  logic         access_done;
  logic [31:0]  access_read_data;

  // Synchronize the resets
  reset_sync u_clk_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (clk_reset_n)
  );

  reset_sync u_pclk_reset (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (pclk_reset_n)
  );

  // Copy rst_n into the pclk domain, where even a short pulse asserts it at once
  reset_sync u_clk_alive (
    .clk         (pclk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (clk_alive)
  );

  // Look one cycle ahead for the datapath. A registered enable reaches the gates at the root in time,
  // where a path from the west-edge ports would not.
  assign data_enable_next = (|bf_valid) || (|framer_holding) || (|head_valid) || admit_valid || pair_due
                         || in_flight != 6'd0 || lane_valid[0] || merger_busy || sc_valid || aligning;

  assign table_enable_next = pop || join_padding || table_read || table_busy || access_request || table_take;

  // Register the enables, and count compound samples inside the partitions. The enables reset to 1,
  // so every gated group is clocked through the reset and in the first cycle after it.
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      data_enable <= 1'b1;
      table_enable <= 1'b1;
      in_flight <= 6'd0;
    end else begin
      data_enable <= data_enable_next;
      table_enable <= table_enable_next;
      in_flight <= in_flight + 6'(compound_admit) - 6'(beam_out_valid[0]);
    end
  end

  // Gate each unit's branch at the root
  clock_gate u_gate_fifo (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  clock_gate u_gate_join (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (join_clk)
  );

  clock_gate u_gate_to_beam (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (to_beam_clk)
  );

  clock_gate u_gate_weight_to_beam (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (weight_to_beam_clk)
  );

  clock_gate u_gate_from_beam (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (from_beam_clk)
  );

  clock_gate u_gate_merger (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (merger_clk)
  );

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  clock_gate u_gate_table (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // Register, frame and buffer each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    // Enable the framer straight from its bf_valid pin. The gate stands beside the pins, since the pin
    // register takes the first sample at the edge that ends its cycle.
    clock_gate u_gate_framer (
      .clk         (clk),
      .enable      (bf_valid[lane] || discard[lane] || framer_busy[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    mltc_framer u_framer (
      .clk             (lane_clk[lane]),
      .rst_n           (clk_reset_n),
      .scan_en         (scan_en),
      .discard         (discard[lane]),
      .resync          (resync),
      .aligning        (aligning),
      .draining        (draining),
      .bf_valid        (bf_valid[lane]),
      .bf_data         (bf_data[32 * lane +: 32]),
      .bf_tag          (bf_tag[6 * lane +: 6]),
      .bf_ready        (bf_ready[lane]),
      .pin_valid       (pin_valid[lane]),
      .fifo_room       (fifo_room[lane]),
      .fifo_spare_next (fifo_spare_next[lane]),
      .push            (fifo_push[lane]),
      .push_data       (fifo_push_data[32 * lane +: 32]),
      .push_tag        (fifo_push_tag[6 * lane +: 6]),
      .error_count     (framer_errors[2 * lane +: 2]),
      .firing_done     (firing_done[lane]),
      .slip            (framer_slip[lane]),
      .discarded       (discarded[13 * lane +: 13]),
      .holding         (framer_holding[lane]),
      .busy            (framer_busy[lane])
    );

    mltc_lane_fifo #(
      .WIDTH (38),
      .DEPTH (4)
    ) u_fifo (
      .clk        (fifo_clk),
      .rst_n      (clk_reset_n),
      .scan_en    (scan_en),
      .flush      (flush[lane]),
      .push       (fifo_push[lane]),
      .push_data  ({fifo_push_tag[6 * lane +: 6], fifo_push_data[32 * lane +: 32]}),
      .pop        (pop),
      .head_valid (head_valid[lane]),
      .head_data  ({head_tag[6 * lane +: 6], head_data[32 * lane +: 32]}),
      .room       (fifo_room[lane]),
      .spare_next (fifo_spare_next[lane])
    );
  end

  // Join the lanes
  mltc_join u_join (
    .clk            (clk),
    .data_clk       (join_clk),
    .rst_n          (clk_reset_n),
    .pin_valid      (pin_valid),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_tag       (head_tag),
    .credit         (credit),
    .slip           (framer_slip),
    .discarded      (discarded),
    .pop            (pop),
    .credit_wait    (credit_wait),
    .flush          (flush),
    .discard        (discard),
    .resync         (resync),
    .aligning       (aligning),
    .draining       (draining),
    .padding        (join_padding),
    .compound_admit (compound_admit),
    .admit_valid    (admit_valid),
    .admit_data     (admit_data),
    .admit_tag      (admit_tag),
    .table_read     (table_read),
    .table_address  (table_address),
    .join_errors    (join_errors)
  );

  // Put one register on each side of every partition, since the partitions sit far apart
  for (genvar beam = 0; beam < 4; beam++) begin : g_beam
    mltc_pipe_stage #(
      .WIDTH (38)
    ) u_to_beam (
      .clk       (to_beam_clk),
      .rst_n     (clk_reset_n),
      .in_valid  (admit_valid),
      .in_data   ({admit_tag, admit_data[32 * beam +: 32]}),
      .out_valid (beam_in_valid[beam]),
      .out_data  ({beam_in_tag[6 * beam +: 6], beam_in_data[32 * beam +: 32]})
    );

    mltc_pipe_stage #(
      .WIDTH (24)
    ) u_weight_to_beam (
      .clk       (weight_to_beam_clk),
      .rst_n     (clk_reset_n),
      .in_valid  (pair_valid),
      .in_data   (pair_data),
      .out_valid (beam_wt_valid[beam]),
      .out_data  (beam_wt_data[24 * beam +: 24])
    );

    mltc_pipe_stage #(
      .WIDTH (38)
    ) u_from_beam (
      .clk       (from_beam_clk),
      .rst_n     (clk_reset_n),
      .in_valid  (beam_out_valid[beam]),
      .in_data   ({beam_out_tag[6 * beam +: 6], beam_out_data[32 * beam +: 32]}),
      .out_valid (lane_valid[beam]),
      .out_data  ({lane_tag[6 * beam +: 6], lane_data[32 * beam +: 32]})
    );

    // Check that the partition takes every sample
    always_ff @(posedge clk) begin
      if (beam_in_valid[beam]) begin
        assert (beam_in_ready[beam]);
      end
    end
  end

  // Instantiate the partitions
  mltc_beam u_beam0 (
    .clk       (clk),
    .rst_n     (clk_reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .in_valid  (beam_in_valid[0]),
    .in_ready  (beam_in_ready[0]),
    .in_data   (beam_in_data[31:0]),
    .in_tag    (beam_in_tag[5:0]),
    .out_valid (beam_out_valid[0]),
    .out_data  (beam_out_data[31:0]),
    .out_tag   (beam_out_tag[5:0]),
    .wt_valid  (beam_wt_valid[0]),
    .wt_data   (beam_wt_data[23:0])
  );

  mltc_beam u_beam1 (
    .clk       (clk),
    .rst_n     (clk_reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .in_valid  (beam_in_valid[1]),
    .in_ready  (beam_in_ready[1]),
    .in_data   (beam_in_data[63:32]),
    .in_tag    (beam_in_tag[11:6]),
    .out_valid (beam_out_valid[1]),
    .out_data  (beam_out_data[63:32]),
    .out_tag   (beam_out_tag[11:6]),
    .wt_valid  (beam_wt_valid[1]),
    .wt_data   (beam_wt_data[47:24])
  );

  mltc_beam u_beam2 (
    .clk       (clk),
    .rst_n     (clk_reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .in_valid  (beam_in_valid[2]),
    .in_ready  (beam_in_ready[2]),
    .in_data   (beam_in_data[95:64]),
    .in_tag    (beam_in_tag[17:12]),
    .out_valid (beam_out_valid[2]),
    .out_data  (beam_out_data[95:64]),
    .out_tag   (beam_out_tag[17:12]),
    .wt_valid  (beam_wt_valid[2]),
    .wt_data   (beam_wt_data[71:48])
  );

  mltc_beam u_beam3 (
    .clk       (clk),
    .rst_n     (clk_reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .in_valid  (beam_in_valid[3]),
    .in_ready  (beam_in_ready[3]),
    .in_data   (beam_in_data[127:96]),
    .in_tag    (beam_in_tag[23:18]),
    .out_valid (beam_out_valid[3]),
    .out_data  (beam_out_data[127:96]),
    .out_tag   (beam_out_tag[23:18]),
    .wt_valid  (beam_wt_valid[3]),
    .wt_data   (beam_wt_data[95:72])
  );

  // Tie off the top's own chains, which the flow stitches later
  assign scan_out[19:16] = 4'd0;

  // Read and broadcast the weights
  mltc_weight_table u_weight_table (
    .clk               (table_clk),
    .rst_n             (clk_reset_n),
    .scan_en           (scan_en),
    .table_read        (table_read),
    .table_address     (table_address),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_grant      (access_grant),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .pair_valid        (pair_valid),
    .pair_data         (pair_data),
    .pair_due          (pair_due),
    .busy              (table_busy)
  );

  // Merge and send the beats
  mltc_merger u_merger (
    .clk        (merger_clk),
    .rst_n      (clk_reset_n),
    .scan_en    (scan_en),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .lane_tag   (lane_tag),
    .out_ready  (output_ready),
    .out_valid  (merged_valid),
    .out_data   (merged_data),
    .out_tag    (merged_tag),
    .credit     (credit),
    .busy       (merger_busy)
  );

  mltc_output_stage u_output_stage (
    .clk      (output_clk),
    .rst_n    (clk_reset_n),
    .scan_en  (scan_en),
    .in_valid (merged_valid),
    .in_data  (merged_data),
    .in_tag   (merged_tag),
    .in_ready (output_ready),
    .sc_valid (sc_valid),
    .sc_ready (sc_ready),
    .sc_data  (sc_data),
    .sc_tag   (sc_tag)
  );

  // Serve the registers
  mltc_status u_status (
    .clk           (clk),
    .rst_n         (clk_reset_n),
    .scan_en       (scan_en),
    .framer_errors (framer_errors),
    .join_errors   (join_errors),
    .firing_done   (firing_done),
    .error_clear   (error_clear),
    .sc_valid      (sc_valid),
    .sc_ready      (sc_ready),
    .credit_wait   (credit_wait),
    .status_clear  (status_clear),
    .error_count   (error_count),
    .error_sticky  (error_sticky),
    .firing_count  (firing_count),
    .stall_count   (stall_count),
    .wait_count    (wait_count),
    .stall_sticky  (stall_sticky)
  );

  mltc_register_port u_register_port (
    .clk              (clk),
    .rst_n            (clk_reset_n),
    .scan_en          (scan_en),
    .request          (request),
    .hold_address     (hold_address),
    .hold_write       (hold_write),
    .hold_write_data  (hold_write_data),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .error_count      (error_count),
    .error_sticky     (error_sticky),
    .firing_count     (firing_count),
    .stall_count      (stall_count),
    .wait_count       (wait_count),
    .stall_sticky     (stall_sticky),
    .error_clear      (error_clear),
    .status_clear     (status_clear),
    .table_take       (table_take),
    .table_request    (access_request),
    .table_write      (access_write),
    .table_address    (access_address),
    .table_write_data (access_write_data),
    .table_grant      (access_grant),
    .table_done       (access_done),
    .table_read_data  (access_read_data)
  );

  mltc_apb_slave u_apb_slave (
    .pclk            (pclk),
    .presetn         (pclk_reset_n),
    .scan_en         (scan_en),
    .clk_alive       (clk_alive),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .hold_address    (hold_address),
    .hold_write      (hold_write),
    .hold_write_data (hold_write_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

endmodule
