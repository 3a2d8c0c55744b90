// Open cycles of each clock gate
module gate_duty_probe (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  logic last = 1'bx;

  // Print the gate's state whenever it changes at a rising edge
  always @(posedge clk) begin
    if ((enable || test_enable) !== last) begin
      last = enable || test_enable;
      $display("GATE %m %.3f %0d", $realtime, last);
    end
  end

endmodule

bind clock_gate gate_duty_probe duty_probe (
  .clk        (clk),
  .enable     (enable),
  .test_enable(test_enable)
);
