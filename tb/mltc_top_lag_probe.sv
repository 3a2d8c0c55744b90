// Sample lag from the top's lanes to a partition
module mltc_top_lag_probe;
  mltc_top_tb tb ();

  int cycle = 0;
  int top_start = -1;
  bit top_previous = 1'b0;
  bit beam_previous = 1'b0;

  // Time a firing's first sample at the lanes and at u_beam0
  always @(posedge tb.clk) begin
    bit top_accept;
    bit beam_accept;
    cycle++;
    top_accept = (tb.dut.bf_valid & tb.dut.bf_ready) != '0;
    beam_accept = tb.dut.u_beam0.in_valid && tb.dut.u_beam0.in_ready;
    if (top_accept && !top_previous) top_start = cycle;
    if (beam_accept && !beam_previous && top_start >= 0)
      $display("PROBE lag %0d cycles, lanes at cycle %0d, u_beam0 at cycle %0d", cycle - top_start, top_start, cycle);
    top_previous = top_accept;
    beam_previous = beam_accept;
  end
endmodule
