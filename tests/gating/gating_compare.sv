// Port comparison of the gating simulation

package gating_pkg;

  bit failed = 1'b0;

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

  initial every_cycle = $test$plusargs("gating_every_cycle");

  // Stop at the first difference, since every later one follows from it
  always @(posedge clock) begin
    cycle++;
    if ((active || every_cycle) && gated !== ungated && !gating_pkg::failed) begin
      gating_pkg::failed = 1'b1;
      $display("GATING FAIL %s cycle %0d (%0.3f ns): %s gated %h, ungated %h", CLOCK, cycle, $realtime, NAME,
               gated, ungated);
      $finish;
    end
  end

endmodule
