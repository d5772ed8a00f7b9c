// Cosine and sine of a phase in turns by octant folding and piecewise quadratics.
module kkr_sincos
  import kkr_pkg::*;
  import kkr_tables_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [SINCOS_STAGES-1:0]   stage_valid,
  input  logic [PHASE_W-1:0]         theta,     // U0.16 turns
  output logic signed [TRIG_W-1:0]   cos_out,   // S2.11
  output logic signed [TRIG_W-1:0]   sin_out    // S2.11
);

  localparam int OCTANT_W = 3;
  localparam int ANGLE_W = PHASE_W - OCTANT_W;
  localparam int SEGMENT_W = SIN_SEG_W;
  localparam int DX_W = SIN_DX_W;
  localparam int DROPPED_W = ANGLE_W - SEGMENT_W - DX_W;   // angle bits below dx

  logic [SINCOS_STAGES-1:0] stage_clk;

  for (genvar stage = 0; stage < SINCOS_STAGES; stage++) begin : g_gate
    kkr_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // STAGE 1: FOLD
  // Odd octants are mirrored with an inversion, so the folded angle stays within 13 bits.
  logic [OCTANT_W-1:0] octant;
  logic [ANGLE_W-1:0] angle;
  logic [ANGLE_W-1:0] folded;
  logic [SEGMENT_W-1:0] segment_q;
  logic [DX_W-1:0] dx_q;
  logic [DROPPED_W-1:0] unused_fraction;

  assign octant = theta[PHASE_W-1 -: OCTANT_W];
  assign angle = theta[ANGLE_W-1:0];
  assign folded = octant[0] ? ~angle : angle;
  assign unused_fraction = folded[DROPPED_W-1:0];

  always_ff @(posedge stage_clk[0]) begin
    segment_q <= folded[ANGLE_W-1 -: SEGMENT_W];
    dx_q <= folded[DROPPED_W +: DX_W];
  end

  // unfolding controls, one copy per stage up to the output
  for (genvar stage = 0; stage < SINCOS_STAGES - 1; stage++) begin : g_unfold
    logic swap_q;
    logic negate_cos_q;
    logic negate_sin_q;

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        swap_q <= octant[0] ^ octant[1];
        negate_cos_q <= octant[2] ^ octant[1];
        negate_sin_q <= octant[2];
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        swap_q <= g_unfold[stage - 1].swap_q;
        negate_cos_q <= g_unfold[stage - 1].negate_cos_q;
        negate_sin_q <= g_unfold[stage - 1].negate_sin_q;
      end
    end
  end

  // STAGES 2 TO 4: QUADRATICS
  logic signed [COS_Y_W-1:0] cos_folded;
  logic signed [SIN_Y_W-1:0] sin_folded;

  kkr_quadratic #(
    .C0_W(COS_C0_W),
    .C1_W(COS_C1_W),
    .C2_W(COS_C2_W),
    .DX_W(COS_DX_W),
    .T1_W(COS_T1_W),
    .T2_W(COS_T2_W),
    .SH2(COS_SH2),
    .SH1(COS_SH1),
    .SH0(COS_SH0),
    .RND(COS_RND),
    .OUT_W(COS_Y_W)
  ) u_cos (
    .clk(clk),
    .scan_en(scan_en),
    .stage_valid(stage_valid[1 +: QUAD_STAGES]),
    .c0(cos_c0(int'(segment_q))),
    .c1(cos_c1(int'(segment_q))),
    .c2(cos_c2(int'(segment_q))),
    .dx(dx_q),
    .y(cos_folded)
  );

  kkr_quadratic #(
    .C0_W(SIN_C0_W),
    .C1_W(SIN_C1_W),
    .C2_W(SIN_C2_W),
    .DX_W(SIN_DX_W),
    .T1_W(SIN_T1_W),
    .T2_W(SIN_T2_W),
    .SH2(SIN_SH2),
    .SH1(SIN_SH1),
    .SH0(SIN_SH0),
    .RND(SIN_RND),
    .OUT_W(SIN_Y_W)
  ) u_sin (
    .clk(clk),
    .scan_en(scan_en),
    .stage_valid(stage_valid[1 +: QUAD_STAGES]),
    .c0(sin_c0(int'(segment_q))),
    .c1(sin_c1(int'(segment_q))),
    .c2(sin_c2(int'(segment_q))),
    .dx(dx_q),
    .y(sin_folded)
  );

  // STAGE 5: UNFOLD
  logic signed [TRIG_W-1:0] cos_wide;
  logic signed [TRIG_W-1:0] sin_wide;
  logic signed [TRIG_W-1:0] cos_swapped;
  logic signed [TRIG_W-1:0] sin_swapped;

  assign cos_wide = TRIG_W'(cos_folded);
  assign sin_wide = TRIG_W'(sin_folded);
  assign cos_swapped = g_unfold[SINCOS_STAGES-2].swap_q ? sin_wide : cos_wide;
  assign sin_swapped = g_unfold[SINCOS_STAGES-2].swap_q ? cos_wide : sin_wide;

  always_ff @(posedge stage_clk[SINCOS_STAGES-1]) begin
    cos_out <= g_unfold[SINCOS_STAGES-2].negate_cos_q ? -cos_swapped : cos_swapped;
    sin_out <= g_unfold[SINCOS_STAGES-2].negate_sin_q ? -sin_swapped : sin_swapped;
  end

endmodule
