module small_tile (clk, scan_en, d, q, scan_in, scan_out);
 input clk;
 input scan_en;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_buf;
 wire gated_clk;
 wire enable;
 wire enable_n;
 wire enable_again;
 wire in_buf;
 wire f0_qn;
 wire f1_qn;
 wire f1_inv;
 wire f2_qn;
 wire f3_qn;

 // CLOCK
 BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buf));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_buf), .ENA(d), .SE(enable), .GCLK(gated_clk));

 // SCAN ENABLE
 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
 INVx1_ASAP7_75t_R enable_inverter (.A(enable), .Y(enable_n));
 INVx1_ASAP7_75t_R enable_restore (.A(enable_n), .Y(enable_again));

 // CHAIN 0
 BUFx2_ASAP7_75t_R in_buffer (.A(scan_in[0]), .Y(in_buf));
 SDFHx1_ASAP7_75t_R \u_core.f0$_DFF_P_  (.CLK(clk_buf), .D(d), .SE(enable), .SI(in_buf), .QN(f0_qn));
 SDFHx1_ASAP7_75t_R \u_core.f1$_DFF_P_  (.CLK(clk_buf), .D(f0_qn), .SE(enable_again), .SI(f0_qn), .QN(f1_qn));
 INVx1_ASAP7_75t_R chain_inverter (.A(f1_qn), .Y(f1_inv));
 SDFHx1_ASAP7_75t_R \u_core.f2$_DFF_P_  (.CLK(clk_buf), .D(f1_qn), .SE(enable), .SI(f1_inv), .QN(f2_qn));
 AND2x2_ASAP7_75t_R out_gate0 (.A(f2_qn), .B(enable), .Y(scan_out[0]));

 // CHAIN 1
 SDFHx1_ASAP7_75t_R \u_core.f3$_DFF_P_  (.CLK(gated_clk), .D(f2_qn), .SE(enable), .SI(scan_in[1]), .QN(f3_qn));
 AND2x2_ASAP7_75t_R out_gate1 (.A(enable), .B(f3_qn), .Y(scan_out[1]));
 assign q = f3_qn;
endmodule
