// Two-chain netlist whose second chain was never stitched
module scan_case (clk,
    rst_n,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire first_q;
 wire second_q;
 wire third_q;
 wire tie_low;

 sg13g2_sdfrbpq_1 first_reg (.Q(first_q),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 second_reg (.Q(second_q),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(first_q),
    .D(first_q),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 third_reg (.Q(third_q),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(third_q),
    .D(second_q),
    .SCE(scan_en));
 sg13g2_tielo tie_cell (.L_LO(tie_low));
 assign data_out = third_q;
 assign scan_out[0] = second_q;
 assign scan_out[1] = tie_low;
endmodule
