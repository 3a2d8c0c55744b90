// Netlist with a four-input cell
module nand4_case (input a, input b, input c, input d, input clk, input rst_n, output q);
  wire n;
  sg13g2_nand4_1 u_nand (.A(a), .B(b), .C(c), .D(d), .Y(n));
  sg13g2_dfrbpq_1 u_flop (.D(n), .CLK(clk), .RESET_B(rst_n), .Q(q));
endmodule
