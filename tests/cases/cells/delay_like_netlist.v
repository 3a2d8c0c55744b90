// Netlist with a delay-like cell
module delay_case (input a, input b, output y);
  wire n;
  case_nand2_1 u_nand (.A(a), .B(b), .Y(n));
  case_slow_1 u_slow (.A(n), .X(y));
endmodule
