// Port comparison of the gating simulation

package gating_pkg;

  bit failed = 1'b0;
  realtime failed_at = 0.0;

endpackage

module gating_compare #(
  parameter int    WIDTH = 1,
  parameter string NAME = "",
  parameter string CLOCK = "clk"
) (
  input logic             clock,
  input logic             active,
  input logic [WIDTH-1:0] gated,
  input logic [WIDTH-1:0] ungated
);

  longint cycle = 0;
  bit every_cycle = 1'b0;
  bit stop = 1'b0;

  initial every_cycle = $test$plusargs("gating_every_cycle");

  // Report every port that differs at the first failing edge
  always @(posedge clock) begin
    cycle++;
    if ((active || every_cycle) && gated !== ungated
        && (!gating_pkg::failed || $realtime == gating_pkg::failed_at)) begin
      if (!gating_pkg::failed) begin
        gating_pkg::failed = 1'b1;
        gating_pkg::failed_at = $realtime;
        stop = 1'b1;
      end
      $display("GATING FAIL %s cycle %0d (%0.3f ns): %s gated %h, ungated %h", CLOCK, cycle, $realtime, NAME,
               gated, ungated);
    end
  end

  // Stop half a cycle later, since every later difference follows from the first
  always @(negedge clock) begin
    if (stop) $finish;
  end

endmodule
