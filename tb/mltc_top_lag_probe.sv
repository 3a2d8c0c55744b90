// Sample lag from the top's lanes to each unit
module mltc_top_lag_probe;
  mltc_top_tb tb ();

  localparam int POINTS = 9;

  int cycle = 0;
  int top_start = -1;
  bit top_previous = 1'b0;
  bit beam_previous = 1'b0;
  bit [POINTS-1:0] seen = '0;
  bit [POINTS-1:0] now;
  string names [POINTS] = '{"u_fifo push", "u_join head_valid", "u_join admit_valid", "u_weight_table table_read",
                            "u_beam0 wt_valid", "u_beam0 out_valid", "u_merger lane_valid", "u_output_stage merged_valid",
                            "sc_valid"};

  // Time a firing's first sample at the lanes and at u_beam0
  always @(posedge tb.clk) begin
    bit top_accept;
    bit beam_accept;
    cycle++;
    top_accept = (tb.dut.bf_valid & tb.dut.bf_ready) != '0;
    beam_accept = tb.dut.u_beam0.in_valid && tb.dut.u_beam0.in_ready;
    if (top_accept && !top_previous) begin
      top_start = cycle;
      seen = '0;
    end
    if (beam_accept && !beam_previous && top_start >= 0)
      $display("PROBE lag %0d cycles, lanes at cycle %0d, u_beam0 at cycle %0d", cycle - top_start, top_start, cycle);
    top_previous = top_accept;
    beam_previous = beam_accept;
  end

  // Time the same firing at the units after the lanes
  always @(posedge tb.clk) begin
    now = {tb.sc_valid, tb.dut.merged_valid, tb.dut.lane_valid[0], tb.dut.beam_out_valid[0], tb.dut.beam_wt_valid[0],
           tb.dut.table_read, tb.dut.admit_valid, tb.dut.head_valid[0], tb.dut.fifo_push[0]};
    for (int point = 0; point < POINTS; point++)
      if (top_start >= 0 && now[point] && !seen[point]) begin
        seen[point] = 1'b1;
        $display("PROBE unit %s %0d cycles after the lanes", names[point], cycle - top_start);
      end
  end
endmodule
