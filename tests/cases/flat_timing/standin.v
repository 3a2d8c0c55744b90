// Stand-in top for the flat timing tests
module flat_standin (clk, rst_n, scan_en, in_valid, in_data, in_tag, wt_valid, wt_data, scan_in, in_ready, out_valid, out_data, out_tag, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input in_valid;
 input [31:0] in_data;
 input [5:0] in_tag;
 input wt_valid;
 input [23:0] wt_data;
 input [3:0] scan_in;
 output in_ready;
 output out_valid;
 output [31:0] out_data;
 output [5:0] out_tag;
 output [3:0] scan_out;

 wire rst_one;
 wire rst_meta;
 wire rst_sync;
 wire in_valid_q;
 wire [5:0] in_tag_q;
 wire mid_valid;
 wire [5:0] mid_tag;
 wire mid_valid_q;
 wire [5:0] mid_tag_q;
 wire [31:0] mid_data;
 wire back_valid;
 wire [5:0] back_tag;
 wire ready0;
 wire ready1;
 wire [3:0] mid_scan;
 wire [3:0] mid_scan_q;
 wire clk_root;
 wire clk_top;
 wire clk_beam0;
 wire clk_beam1;

 // clock feeds of the top's registers and of each copy
 sg13g2_buf_16 clock_root (.A(clk), .X(clk_root));
 sg13g2_buf_8 clock_top (.A(clk_root), .X(clk_top));
 sg13g2_buf_8 clock_beam0 (.A(clk_root), .X(clk_beam0));
 sg13g2_buf_8 clock_beam1 (.A(clk_root), .X(clk_beam1));

 // reset synchronizer
 sg13g2_tiehi rst_tie (.L_HI(rst_one));
 sg13g2_dfrbpq_1 rst_meta_reg (.CLK(clk_top), .D(rst_one), .Q(rst_meta), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 rst_sync_reg (.CLK(clk_top), .D(rst_meta), .Q(rst_sync), .RESET_B(rst_n));

 // input stage
 sg13g2_dfrbpq_1 in_valid_reg (.CLK(clk_top), .D(in_valid), .Q(in_valid_q), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 in_tag_reg_0 (.CLK(clk_top), .D(in_tag[0]), .Q(in_tag_q[0]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 in_tag_reg_1 (.CLK(clk_top), .D(in_tag[1]), .Q(in_tag_q[1]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 in_tag_reg_2 (.CLK(clk_top), .D(in_tag[2]), .Q(in_tag_q[2]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 in_tag_reg_3 (.CLK(clk_top), .D(in_tag[3]), .Q(in_tag_q[3]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 in_tag_reg_4 (.CLK(clk_top), .D(in_tag[4]), .Q(in_tag_q[4]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 in_tag_reg_5 (.CLK(clk_top), .D(in_tag[5]), .Q(in_tag_q[5]), .RESET_B(rst_sync));

 // stage between the copies
 sg13g2_dfrbpq_1 mid_valid_reg (.CLK(clk_top), .D(mid_valid), .Q(mid_valid_q), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 mid_tag_reg_0 (.CLK(clk_top), .D(mid_tag[0]), .Q(mid_tag_q[0]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 mid_tag_reg_1 (.CLK(clk_top), .D(mid_tag[1]), .Q(mid_tag_q[1]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 mid_tag_reg_2 (.CLK(clk_top), .D(mid_tag[2]), .Q(mid_tag_q[2]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 mid_tag_reg_3 (.CLK(clk_top), .D(mid_tag[3]), .Q(mid_tag_q[3]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 mid_tag_reg_4 (.CLK(clk_top), .D(mid_tag[4]), .Q(mid_tag_q[4]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 mid_tag_reg_5 (.CLK(clk_top), .D(mid_tag[5]), .Q(mid_tag_q[5]), .RESET_B(rst_sync));

 // chain stage between the copies
 sg13g2_dfrbpq_1 mid_scan_reg_0 (.CLK(clk_top), .D(mid_scan[0]), .Q(mid_scan_q[0]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 mid_scan_reg_1 (.CLK(clk_top), .D(mid_scan[1]), .Q(mid_scan_q[1]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 mid_scan_reg_2 (.CLK(clk_top), .D(mid_scan[2]), .Q(mid_scan_q[2]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 mid_scan_reg_3 (.CLK(clk_top), .D(mid_scan[3]), .Q(mid_scan_q[3]), .RESET_B(rst_sync));

 // output stage
 sg13g2_dfrbpq_1 out_valid_reg (.CLK(clk_top), .D(back_valid), .Q(out_valid), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 out_tag_reg_0 (.CLK(clk_top), .D(back_tag[0]), .Q(out_tag[0]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 out_tag_reg_1 (.CLK(clk_top), .D(back_tag[1]), .Q(out_tag[1]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 out_tag_reg_2 (.CLK(clk_top), .D(back_tag[2]), .Q(out_tag[2]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 out_tag_reg_3 (.CLK(clk_top), .D(back_tag[3]), .Q(out_tag[3]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 out_tag_reg_4 (.CLK(clk_top), .D(back_tag[4]), .Q(out_tag[4]), .RESET_B(rst_sync));
 sg13g2_dfrbpq_1 out_tag_reg_5 (.CLK(clk_top), .D(back_tag[5]), .Q(out_tag[5]), .RESET_B(rst_sync));
 sg13g2_and2_1 ready_and (.A(ready0), .B(ready1), .X(in_ready));

 // the two copies
 mltc_beam u_beam0 (.clk(clk_beam0), .rst_n(rst_sync), .scan_en(scan_en),
   .in_valid(in_valid_q), .in_data(in_data), .in_tag(in_tag_q), .in_ready(ready0),
   .wt_valid(wt_valid), .wt_data(wt_data),
   .out_valid(mid_valid), .out_data(mid_data), .out_tag(mid_tag),
   .scan_in(scan_in), .scan_out(mid_scan));
 mltc_beam u_beam1 (.clk(clk_beam1), .rst_n(rst_sync), .scan_en(scan_en),
   .in_valid(mid_valid_q), .in_data(mid_data), .in_tag(mid_tag_q), .in_ready(ready1),
   .wt_valid(wt_valid), .wt_data(wt_data),
   .out_valid(back_valid), .out_data(out_data), .out_tag(back_tag),
   .scan_in(mid_scan_q), .scan_out(scan_out));
endmodule
