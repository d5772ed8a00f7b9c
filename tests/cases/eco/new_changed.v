module small_top (a, b, c, d, e, clk, pclk, scan_en, scan_in, scan_out, y);
  input a;
  input b;
  input c;
  input d;
  input e;
  input clk;
  input pclk;
  input scan_en;
  input scan_in;
  output scan_out;
  output y;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire _10_;
  wire _11_;
  wire _12_;

  XOR2x2_ASAP7_75t_R _20_ (.A(a), .B(b), .Y(_00_));
  OR2x2_ASAP7_75t_R _21_ (.A(c), .B(d), .Y(_01_));
  INVx1_ASAP7_75t_R _22_ (.A(_01_), .Y(_02_));
  NAND2x1_ASAP7_75t_R _23_ (.A(_03_), .B(b), .Y(_04_));
  TIELOx1_ASAP7_75t_R _24_ (.L(_05_));
  TIELOx1_ASAP7_75t_R _25_ (.L(scan_out));
  NAND2x1_ASAP7_75t_R _26_ (.A(c), .B(d), .Y(_10_));
  NAND2x1_ASAP7_75t_R _27_ (.A(_01_), .B(_11_), .Y(_12_));
  ICGx1_ASAP7_75t_R \u_core.u_gate.u_icg  (.CLK(clk), .ENA(e), .SE(scan_en), .GCLK(_06_));
  DFFHQNx1_ASAP7_75t_R \u_core.r1$_DFF_P_  (.CLK(clk), .D(_00_), .QN(_07_));
  DFFHQNx1_ASAP7_75t_R \u_core.r2$_DFF_P_  (.CLK(pclk), .D(_12_), .QN(_08_));
  DFFHQNx1_ASAP7_75t_R \u_core.r3$_DFFE_PP_  (.CLK(_06_), .D(_02_), .QN(_09_));
  DFFHQNx1_ASAP7_75t_R \u_core.r4$_DFF_P_  (.CLK(clk), .D(_04_), .QN());
  DFFHQNx1_ASAP7_75t_R \u_core.rail$_DFF_P_  (.CLK(pclk), .D(_10_), .QN(_11_));
  INVx1_ASAP7_75t_R _28_ (.A(_09_), .Y(y));
  small_block u_blk (.din({a, _08_}), .en(_05_), .dout(_03_));
endmodule
