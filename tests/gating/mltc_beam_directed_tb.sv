// Directed partition stimulus for the gating simulation

module mltc_beam_directed_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 8.695;
  localparam int LINE_SAMPLES = 256;
  localparam int ZONE_SAMPLES = 16;
  localparam int WEIGHT_DELAY = mltc_pkg::WEIGHT_OFFSET;
  localparam int FIRINGS = 3;
  localparam int PAUSE_CYCLES = 300;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic [5:0]  in_tag = '0;
  logic        out_valid;
  logic [31:0] out_data;
  logic [5:0]  out_tag;
  logic        wt_valid = 1'b0;
  logic [23:0] wt_data = '0;

  mltc_beam dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Edge count and weight pairs due
  int edge_count = 0;
  int outputs = 0;
  int pair_due [$];

  always @(posedge clk) begin
    edge_count++;
    if (out_valid) outputs++;
  end

  // Drive half a cycle ahead of the edge. A pair is due 24 edges after its zone's first sample is taken.
  task automatic next_cycle();
    @(negedge clk);
    wt_valid = 1'b0;
    wt_data = '0;
    if (pair_due.size() > 0 && pair_due[0] == edge_count + 1) begin
      void'(pair_due.pop_front());
      wt_valid = 1'b1;
      wt_data = 24'($urandom());
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      next_cycle();
      in_valid = 1'b0;
      in_data = '0;
      in_tag = '0;
    end
  endtask

  task automatic send(logic [5:0] tag, int sample);
    forever begin
      next_cycle();
      in_valid = 1'b1;
      in_data = $urandom();
      in_tag = tag;
      if (in_ready) break;
    end
    if (sample % ZONE_SAMPLES == 0) pair_due.push_back(edge_count + 1 + WEIGHT_DELAY);
  endtask

  // Send firings with a pause after the compound half
  task automatic pause_after_compound();
    for (int firing = 0; firing < FIRINGS; firing++) begin
      for (int line = 0; line < 16; line++) begin
        for (int sample = 0; sample < LINE_SAMPLES; sample++)
          send({firing == 0 && line == 0 && sample == 0, line == 0 && sample == 0, 4'(line)}, sample);
        if (line == 7) begin
          idle(PAUSE_CYCLES);
          $display("cycle %0d: firing %0d paused %0d cycles after line 7, %0d outputs so far", edge_count, firing,
                   PAUSE_CYCLES, outputs);
        end
      end
    end
  endtask

  // Send the compound half in short bursts with pauses between them, so that samples sit in the back line, the
  // CORDIC or the weighting while every stage ahead of them is empty
  task automatic bursts();
    for (int firing = 0; firing < FIRINGS; firing++) begin
      for (int line = 0; line < 16; line++) begin
        int left = 0;
        for (int sample = 0; sample < LINE_SAMPLES; sample++) begin
          if (line < 8 && left == 0) begin
            idle($urandom_range(60, 1));
            left = $urandom_range(20, 1);
          end
          send({firing == 0 && line == 0 && sample == 0, line == 0 && sample == 0, 4'(line)}, sample);
          left--;
        end
      end
      $display("cycle %0d: firing %0d sent in bursts, %0d outputs so far", edge_count, firing, outputs);
    end
  endtask

  initial begin
    string name = "";

    void'($urandom(7));
    void'($value$plusargs("case=%s", name));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(8);

    case (name)
      "pause_after_compound": pause_after_compound();
      "bursts": bursts();
      default: begin
        $display("DIRECTED FAIL no case %s", name);
        $finish;
      end
    endcase

    idle(200);
    $display("cycle %0d: %0d outputs", edge_count, outputs);
    if (outputs != FIRINGS * 8 * LINE_SAMPLES)
      $display("DIRECTED FAIL %0d outputs, expected %0d", outputs, FIRINGS * 8 * LINE_SAMPLES);
    else
      $display("DIRECTED DONE %s", name);
    $finish;
  end

endmodule
