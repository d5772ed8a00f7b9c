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

  wire n_ab;
  wire n_ab_late;
  wire n_cd;
  wire n_ncd;
  wire n_blk;
  wire n_blkb;
  wire n_zero;
  wire clk_leaf;
  wire gclk;
  wire q1n;
  wire q2n;
  wire q3n;
  wire q4n;
  wire spare_c00_tie_net;
  wire spare_c01_tie_net;
  wire spare_c00_SDFHx1_pclk_0_qn;

  AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(n_ab));
  HB1xp67_ASAP7_75t_R hold1 (.A(n_ab), .Y(n_ab_late));
  OR2x2_ASAP7_75t_R u_or (.A(c), .B(d), .Y(n_cd));
  INVx1_ASAP7_75t_R u_inv (.A(n_cd), .Y(n_ncd));
  NAND2x1_ASAP7_75t_R u_nand (.A(n_blk), .B(b), .Y(n_blkb));
  TIELOx1_ASAP7_75t_R u_tie (.L(n_zero));
  BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_leaf));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk_leaf), .ENA(e), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R \u_core.r1$_DFF_P_  (.CLK(clk_leaf), .D(n_ab_late), .SE(scan_en), .SI(scan_in), .QN(q1n));
  SDFHx1_ASAP7_75t_R \u_core.r2$_DFF_P_  (.CLK(pclk), .D(n_cd), .SE(scan_en), .SI(q1n), .QN(q2n));
  SDFHx1_ASAP7_75t_R \u_core.r3$_DFFE_PP_  (.CLK(gclk), .D(n_ncd), .SE(scan_en), .SI(q2n), .QN(q3n));
  SDFHx1_ASAP7_75t_R \u_core.r4$_DFF_P_  (.CLK(clk_leaf), .D(n_blkb), .SE(scan_en), .SI(q3n), .QN(q4n));
  INVx1_ASAP7_75t_R u_out (.A(q3n), .Y(y));
  AND2x2_ASAP7_75t_R u_scan_out (.A(scan_en), .B(q4n), .Y(scan_out));
  small_block u_blk (.din({a, q2n}), .en(n_zero), .dout(n_blk));

  TIELOx1_ASAP7_75t_R spare_c00_tie (.L(spare_c00_tie_net));
  INVx2_ASAP7_75t_R spare_c00_INVx2_0 (.A(spare_c00_tie_net));
  NAND2x1_ASAP7_75t_R spare_c00_NAND2x1_0 (.A(spare_c00_tie_net), .B(spare_c00_tie_net));
  XOR2x1_ASAP7_75t_R spare_c00_XOR2x1_0 (.A(spare_c00_tie_net), .B(spare_c00_tie_net));
  TIEHIx1_ASAP7_75t_R spare_c00_TIEHIx1_0 ();
  SDFHx1_ASAP7_75t_R spare_c00_SDFHx1_pclk_0 (.CLK(pclk), .D(spare_c00_tie_net), .SE(scan_en), .SI(spare_c00_tie_net), .QN(spare_c00_SDFHx1_pclk_0_qn));
  TIELOx1_ASAP7_75t_R spare_c01_tie (.L(spare_c01_tie_net));
  INVx2_ASAP7_75t_R spare_c01_INVx2_0 (.A(spare_c01_tie_net));
  NAND2x1_ASAP7_75t_R spare_c01_NAND2x1_0 (.A(spare_c01_tie_net), .B(spare_c01_tie_net));
  XOR2x1_ASAP7_75t_R spare_c01_XOR2x1_0 (.A(spare_c01_tie_net), .B(spare_c01_tie_net));
  SDFHx1_ASAP7_75t_R spare_c01_SDFHx1_clk_0 (.CLK(clk_leaf), .D(spare_c01_tie_net), .SE(scan_en), .SI(spare_c00_SDFHx1_pclk_0_qn));
endmodule
