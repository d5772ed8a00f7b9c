// Three-stage evaluation of one segment's quadratic, c0 + (c1 + c2*dx)*dx, with the table's shifts.
module kkr_quadratic #(
  parameter int C0_W = 16,
  parameter int C1_W = 16,
  parameter int C2_W = 8,
  parameter int DX_W = 8,
  parameter int T1_W = 16,
  parameter int T2_W = 16,
  parameter int SH2 = 0,
  parameter int SH1 = 0,
  parameter int SH0 = 0,
  parameter int RND = 0,
  parameter int OUT_W = 16
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [2:0]              stage_valid,   // valid arriving at each register stage
  input  logic signed [C0_W-1:0]  c0,
  input  logic signed [C1_W-1:0]  c1,
  input  logic signed [C2_W-1:0]  c2,
  input  logic [DX_W-1:0]         dx,
  output logic signed [OUT_W-1:0] y
);

  localparam int P1_W = C2_W + DX_W + 1;
  localparam int Q1_W = C1_W + DX_W + 1;
  localparam int P2_W = T1_W + DX_W + 1;
  localparam int S2_W = (Q1_W > P2_W ? Q1_W : P2_W) + 1;
  localparam int S0_W = (C0_W > T2_W ? C0_W : T2_W) + 2;

  logic [2:0] stage_clk;

  for (genvar stage = 0; stage < 3; stage++) begin : g_gate
    kkr_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // STAGE 1: c2 * dx and c1 * dx side by side
  logic signed [DX_W:0] dx_signed;
  logic signed [P1_W-1:0] product_1;
  logic signed [Q1_W-1:0] linear_1;
  logic signed [T1_W-1:0] t1_q;
  logic signed [Q1_W-1:0] linear_q1;
  logic signed [C0_W-1:0] c0_q1;
  logic [DX_W-1:0] dx_q1;

  assign dx_signed = {1'b0, dx};
  assign product_1 = c2 * dx_signed;
  assign linear_1 = c1 * dx_signed;

  always_ff @(posedge stage_clk[0]) begin
    t1_q <= T1_W'(product_1 >>> SH2);
    linear_q1 <= linear_1;
    c0_q1 <= c0;
    dx_q1 <= dx;
  end

  // STAGE 2: c1 * dx + t1 * dx, the same sum as (c1 + t1) * dx
  logic signed [DX_W:0] dx_q1_signed;
  logic signed [P2_W-1:0] product_2;
  logic signed [S2_W-1:0] sum_2;
  logic signed [T2_W-1:0] t2_q;
  logic signed [C0_W-1:0] c0_q2;

  assign dx_q1_signed = {1'b0, dx_q1};
  assign product_2 = t1_q * dx_q1_signed;
  assign sum_2 = S2_W'(linear_q1) + S2_W'(product_2);

  always_ff @(posedge stage_clk[1]) begin
    t2_q <= T2_W'(sum_2 >>> SH1);
    c0_q2 <= c0_q1;
  end

  // STAGE 3: c0 + t2, rounded
  logic signed [S0_W-1:0] sum_0;

  assign sum_0 = S0_W'(c0_q2) + S0_W'(t2_q) + S0_W'(RND);

  always_ff @(posedge stage_clk[2]) begin
    y <= OUT_W'(sum_0 >>> SH0);
  end

endmodule
