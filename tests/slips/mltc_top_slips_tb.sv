// Slip bench of the top

module mltc_top_slips_tb;

  localparam int DEPTH = 65536;
  localparam int STALLS = 64;
  localparam int FIRST_CYCLE = 200;
  localparam int QUIET_CYCLES = 3000;
  localparam int SETTLE_CYCLES = 20000;
  localparam longint WATCHDOG_CYCLES = 250000;
  localparam int REPORTED = 20;

  // Word kinds of the lane files
  localparam logic [1:0] SAMPLE = 2'd0;
  localparam logic [1:0] GAP = 2'd1;
  localparam logic [1:0] END = 2'd2;
  localparam logic [1:0] UNTIL = 2'd3;
  localparam int FIRINGS = 64;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [3:0]   bf_valid = '0;
  logic [3:0]   bf_ready;
  logic [127:0] bf_data = '0;
  logic [23:0]  bf_tag = '0;
  logic         sc_valid;
  logic         sc_ready = 1'b1;
  logic [127:0] sc_data;
  logic [5:0]   sc_tag;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [19:0]  scan_out;

  always #4.35ns clk = ~clk;
  always #10ns pclk = ~pclk;

  mltc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .bf_valid    (bf_valid),
    .bf_ready    (bf_ready),
    .bf_data     (bf_data),
    .bf_tag      (bf_tag),
    .sc_valid    (sc_valid),
    .sc_ready    (sc_ready),
    .sc_data     (sc_data),
    .sc_tag      (sc_tag),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  logic [39:0] lane_words [4][DEPTH];
  logic [39:0] file_words [DEPTH];
  logic [63:0] stall_words [STALLS];
  logic [31:0] firing_words [FIRINGS + 1];
  int          firing_checks = 0;
  int          starts_admitted = 0;
  int          word_index [4] = '{default: 0};
  int          gap_left [4] = '{default: 0};
  longint      cycle = 0;
  longint      last_activity = 0;
  int          errors = 0;
  int          admits = 0;
  int          pops = 0;
  int          pads = 0;
  int          beats = 0;
  int          admit_position = 0;
  int          beat_position = 0;
  string       name;
  string       folder;
  logic [1:0]  last_state = '0;
  logic        last_resync = 1'b1;
  logic        restart_due = 1'b1;

  function automatic string state_name(logic [1:0] state);
    case (state)
      2'd0:    return "RUN";
      2'd1:    return "DRAIN";
      2'd2:    return "PAD";
      default: return "ALIGN";
    endcase
  endfunction

  function automatic string counts(logic [51:0] discarded);
    return $sformatf("%0d/%0d/%0d/%0d", discarded[12:0], discarded[25:13], discarded[38:26], discarded[51:39]);
  endfunction

  function automatic string fifo_counts();
    return $sformatf("%0d/%0d/%0d/%0d", dut.g_lane[0].u_fifo.count, dut.g_lane[1].u_fifo.count,
                     dut.g_lane[2].u_fifo.count, dut.g_lane[3].u_fifo.count);
  endfunction

  function automatic bit lane_sent(int lane);
    return lane_words[lane][word_index[lane]][39:38] == END;
  endfunction

  task automatic error(string text);
    errors++;
    if (errors <= REPORTED) $display("SLIPS ERROR cycle %0d: %s", cycle, text);
  endtask

  // Print the verdict and stop. The caller never resumes, so that the verdict stays the last line.
  task automatic finish(string verdict);
    $display("%s", verdict);
    $finish;
    forever @(posedge clk);
  endtask

  task automatic check_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) finish($sformatf("SLIPS FAIL %s: no file %s", name, path));
    $fclose(handle);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_state <= dut.u_join.state;
    last_resync <= dut.u_join.resync;
  end

  // Check every sample that the join admits
  always @(posedge clk) if (rst_n) begin
    if (dut.u_join.admit) begin
      admits++;
      if (dut.u_join.padding) begin
        pads++;
      end else begin
        pops++;
        for (int lane = 1; lane < 4; lane++) begin
          if (dut.head_data[32 * lane +: 32] != dut.head_data[31:0]) begin
            error($sformatf("the join admits lane %0d firing %0d sample %0d beside lane 0 firing %0d sample %0d (%s)",
                            lane, dut.head_data[32 * lane + 16 +: 16], dut.head_data[32 * lane +: 12],
                            dut.head_data[31:16], dut.head_data[11:0], state_name(dut.u_join.state)));
          end
        end
      end
    end

    // Check the start flags at the partitions and at the output
    if (dut.admit_valid) begin
      if (dut.admit_tag[4] != (admit_position == 0)) begin
        error($sformatf("the firing start flag is %0d at admitted sample %0d of a firing", dut.admit_tag[4],
                        admit_position));
      end
      if (dut.admit_tag[5]) begin
        $display("slips: cycle %0d frame_start admitted with firings %0d/%0d/%0d/%0d", cycle, dut.admit_data[16 +: 16],
                 dut.admit_data[48 +: 16], dut.admit_data[80 +: 16], dut.admit_data[112 +: 16]);
      end
      if (dut.admit_tag[4]) begin
        $display("slips: cycle %0d firing start admitted with firings %0d/%0d/%0d/%0d, frame_start %0d", cycle,
                 dut.admit_data[16 +: 16], dut.admit_data[48 +: 16], dut.admit_data[80 +: 16],
                 dut.admit_data[112 +: 16], dut.admit_tag[5]);
        if (firing_checks >= 0 && starts_admitted < firing_checks
            && dut.admit_data[16 +: 16] != firing_words[1 + starts_admitted][15:0]) begin
          error($sformatf("firing start %0d admitted is lane 0 firing %0d, expected firing %0d", starts_admitted,
                          dut.admit_data[16 +: 16], firing_words[1 + starts_admitted][15:0]));
        end
        starts_admitted++;
      end
      if (dut.admit_tag[4] && dut.admit_tag[5] != restart_due) begin
        error($sformatf("frame_start is %0d at the start of firing %0d, expected %0d", dut.admit_tag[5],
                        dut.admit_data[31:16], restart_due));
      end
      if (dut.admit_tag[4]) restart_due = 1'b0;
      admit_position = (dut.admit_tag[4] ? 1 : admit_position + 1) % 4096;
    end
    if (sc_valid && sc_ready) begin
      if (sc_tag[4] != (beat_position == 0)) begin
        error($sformatf("the firing start flag is %0d at beat %0d of a firing", sc_tag[4], beat_position));
      end
      beats++;
      beat_position = (sc_tag[4] ? 1 : beat_position + 1) % 2048;
    end

    // Expect frame_start at the first firing start after a slip or a resynchronization
    if (dut.u_join.slip != 0 || dut.u_join.resync) restart_due = 1'b1;

    // Trace the realignment
    if (dut.u_join.slip != 0 || dut.u_join.state != last_state || dut.u_join.resync != last_resync) begin
      $display("slips: cycle %0d slip %b, join %s, resync %0d, discarded %s, heads %b, FIFOs %s", cycle,
               dut.u_join.slip, state_name(dut.u_join.state), dut.u_join.resync, counts(dut.discarded),
               dut.head_valid, fifo_counts());
    end
    if (|dut.u_join.drop) begin
      $display("slips: cycle %0d drop %b, discarded %s", cycle, dut.u_join.drop, counts(dut.discarded));
    end
  end

  // Drive the lanes and sc_ready from the case files
  always @(posedge clk) if (rst_n && cycle >= FIRST_CYCLE) begin
    logic [3:0] valid_next;
    valid_next = bf_valid;
    for (int lane = 0; lane < 4; lane++) begin
      if (bf_valid[lane] && bf_ready[lane]) begin
        word_index[lane]++;
        valid_next[lane] = 1'b0;
        last_activity = cycle;
      end
      if (!valid_next[lane]) begin
        // Let a schedule word pass once its cycle has come, and offer the next sample in the same cycle
        if (gap_left[lane] == 0 && lane_words[lane][word_index[lane]][39:38] == UNTIL
            && cycle - FIRST_CYCLE >= longint'(lane_words[lane][word_index[lane]][31:0])) begin
          word_index[lane]++;
        end
        if (gap_left[lane] > 0) begin
          gap_left[lane]--;
        end else if (lane_words[lane][word_index[lane]][39:38] == GAP) begin
          gap_left[lane] = int'(lane_words[lane][word_index[lane]][31:0]) - 1;
          word_index[lane]++;
        end else if (lane_words[lane][word_index[lane]][39:38] == SAMPLE) begin
          valid_next[lane] = 1'b1;
          bf_data[32 * lane +: 32] <= lane_words[lane][word_index[lane]][31:0];
          bf_tag[6 * lane +: 6] <= lane_words[lane][word_index[lane]][37:32];
        end
      end
    end
    bf_valid <= valid_next;

    sc_ready <= 1'b1;
    foreach (stall_words[k]) begin
      if (stall_words[k][63:32] != 0 && cycle - FIRST_CYCLE >= stall_words[k][63:32]
          && cycle - FIRST_CYCLE < stall_words[k][63:32] + stall_words[k][31:0]) begin
        sc_ready <= 1'b0;
      end
    end
  end

  initial begin
    string path;

    if (!$value$plusargs("case=%s", name)) finish("SLIPS FAIL no case given, use +case=NAME");
    if (!$value$plusargs("cases=%s", folder)) folder = "build/tests/slips/cases";

    // Read the four lanes and the stalls
    for (int lane = 0; lane < 4; lane++) begin
      path = $sformatf("%s/%s/lane%0d.hex", folder, name, lane);
      check_file(path);
      foreach (file_words[k]) file_words[k] = {END, 38'd0};
      $readmemh(path, file_words);
      foreach (file_words[k]) lane_words[lane][k] = file_words[k];
    end
    path = $sformatf("%s/%s/stalls.hex", folder, name);
    check_file(path);
    foreach (stall_words[k]) stall_words[k] = '0;
    $readmemh(path, stall_words);
    path = $sformatf("%s/%s/firings.hex", folder, name);
    check_file(path);
    foreach (firing_words[k]) firing_words[k] = '1;
    $readmemh(path, firing_words);
    firing_checks = firing_words[0] == '1 ? -1 : int'(firing_words[0]);
    if (firing_checks > FIRINGS) finish($sformatf("SLIPS FAIL %s: %0d expected firings, at most %0d", name,
                                                  firing_checks, FIRINGS));
    $display("slips: case %s from %s", name, folder);

    // Release the resets
    #50ns presetn = 1'b1;
    #50ns rst_n = 1'b1;

    // Wait for the traffic to end and settle
    wait (lane_sent(0) && lane_sent(1) && lane_sent(2) && lane_sent(3));
    $display("slips: every lane sent at cycle %0d", cycle);
    while (cycle - last_activity < QUIET_CYCLES) @(posedge clk);
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Report the state after the traffic
    $display("slips: cycle %0d, %0d samples admitted, %0d of them zero, %0d beats", cycle, admits, pads, beats);
    $display("slips: bf_ready %b, FIFOs %s, join %s, resync %0d, framer modes %0d/%0d/%0d/%0d", bf_ready,
             fifo_counts(), state_name(dut.u_join.state), dut.u_join.resync, dut.g_lane[0].u_framer.mode,
             dut.g_lane[1].u_framer.mode, dut.g_lane[2].u_framer.mode, dut.g_lane[3].u_framer.mode);
    $display("slips: errors %0d/%0d/%0d/%0d, firings %0d/%0d/%0d/%0d, wait %0d, stall %0d",
             dut.u_status.error_count[15:0], dut.u_status.error_count[31:16], dut.u_status.error_count[47:32],
             dut.u_status.error_count[63:48], dut.u_status.firing_count[15:0], dut.u_status.firing_count[31:16],
             dut.u_status.firing_count[47:32], dut.u_status.firing_count[63:48], dut.u_status.wait_count,
             dut.u_status.stall_count);

    // Check that no lane holds samples
    if (bf_ready != 4'hF) error($sformatf("bf_ready is %b after the traffic", bf_ready));
    for (int lane = 0; lane < 4; lane++) begin
      if (dut.head_valid[lane]) error($sformatf("lane %0d FIFO still holds samples after the traffic", lane));
    end
    if (admits % 4096 != 0) error($sformatf("the join admitted %0d samples, not whole firings", admits));
    if (pops == 0) error("the join admitted no sample");
    if (firing_checks >= 0 && starts_admitted != firing_checks) begin
      error($sformatf("%0d firing starts admitted, expected %0d", starts_admitted, firing_checks));
    end

    if (errors == 0) begin
      finish($sformatf("SLIPS PASS %s: %0d samples admitted, %0d of them zero, %0d beats", name, admits, pads, beats));
    end
    if (errors == 1) finish($sformatf("SLIPS FAIL %s: 1 error", name));
    finish($sformatf("SLIPS FAIL %s: %0d errors", name, errors));
  end

  // Stop a run whose traffic never ends
  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    finish($sformatf("SLIPS FAIL %s: no end of traffic after %0d cycles", name, WATCHDOG_CYCLES));
  end

endmodule
