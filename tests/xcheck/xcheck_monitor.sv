// Unknown-value monitor

module xcheck_monitor #(
  parameter string NAME = "signal",
  parameter int    WIDTH = 1,
  parameter bit    CONTROL = 1'b1
) (
  input logic             clk,
  input logic             enable,
  input logic             qualifier,
  input logic [WIDTH-1:0] value
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINT_LIMIT = 5;

  int      edges = 0;
  int      unknown_edges = 0;
  int      qualified_edges = 0;
  realtime first_unknown = 0.0;

  // Sample at every edge once the reset has acted
  always @(posedge clk) begin
    if (enable) begin
      edges++;
      if ($isunknown(value)) begin
        if (unknown_edges == 0) first_unknown = $realtime;
        unknown_edges++;
        if (qualifier !== 1'b0) qualified_edges++;
        if (CONTROL && unknown_edges <= PRINT_LIMIT)
          $display("xcheck: FAIL %s is %b at %0.3f ns", NAME, value, $realtime);
      end
    end
  end

  function automatic int failures();
    return CONTROL ? unknown_edges : 0;
  endfunction

  // Print one summary line
  task automatic report();
    if (unknown_edges == 0)
      $display("xcheck: %-7s %-12s known at all %0d edges", CONTROL ? "control" : "data", NAME, edges);
    else if (CONTROL)
      $display("xcheck: control %-12s X or Z at %0d of %0d edges, first at %0.3f ns", NAME, unknown_edges,
               edges, first_unknown);
    else
      $display("xcheck: data    %-12s X or Z at %0d of %0d edges (%0d with valid not low), first at %0.3f ns (information)",
               NAME, unknown_edges, edges, qualified_edges, first_unknown);
  endtask

endmodule
