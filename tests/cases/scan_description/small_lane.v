module small_lane (clk, pclk, scan_en, d, scan_in, scan_out);
 input clk;
 input pclk;
 input scan_en;
 input d;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire enable;
 wire g0_qn;
 wire a_out0;
 wire a_out1;
 wire a_out1_n;
 wire b_out0;
 wire b_out1;
 wire a_q;
 wire b_q;
 wire p0_qn;

 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));

 // CHAIN 0 AND 1
 SDFHx1_ASAP7_75t_R \u_west.g0$_DFF_P_  (.CLK(clk), .D(d), .SE(enable), .SI(scan_in[0]), .QN(g0_qn));
 small_tile u_a (.clk(clk), .scan_en(enable), .d(d), .q(a_q), .scan_in({scan_in[1], g0_qn}), .scan_out({a_out1, a_out0}));
 INVx1_ASAP7_75t_R link_inverter (.A(a_out1), .Y(a_out1_n));
 small_tile u_b (.clk(clk), .scan_en(enable), .d(a_q), .q(b_q), .scan_in({a_out1_n, a_out0}), .scan_out({b_out1, b_out0}));
 AND2x2_ASAP7_75t_R out_gate0 (.A(b_out0), .B(enable), .Y(scan_out[0]));
 AND2x2_ASAP7_75t_R out_gate1 (.A(b_out1), .B(enable), .Y(scan_out[1]));

 // CHAIN 2
 SDFHx1_ASAP7_75t_R \u_apb.p0$_DFF_P_  (.CLK(pclk), .D(b_q), .SE(enable), .SI(scan_in[2]), .QN(p0_qn));
 AND2x2_ASAP7_75t_R out_gate2 (.A(p0_qn), .B(enable), .Y(scan_out[2]));
endmodule
