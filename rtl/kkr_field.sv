// Field multiply of one lane, amplitude times cos and sin, rounded and saturated to S7.5.
module kkr_field
  import kkr_pkg::*;
  import kkr_tables_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic [FIELD_STAGES-1:0]   stage_valid,
  input  logic [AMPLITUDE_W-1:0]    amplitude,   // U6.6
  input  logic signed [TRIG_W-1:0]  cos_in,      // S2.11
  input  logic signed [TRIG_W-1:0]  sin_in,      // S2.11
  output logic signed [FIELD_W-1:0] field_i,     // S7.5
  output logic signed [FIELD_W-1:0] field_q      // S7.5
);

  localparam int LOW_W = AMPLITUDE_W / 2;                // amplitude bits in the low product
  localparam int HIGH_W = AMPLITUDE_W - LOW_W;
  localparam int PART_W = TRIG_W + HIGH_W + 1;
  localparam int SUM_W = PART_W + 1;
  localparam int SUM_SH = FIELD_SH - LOW_W;               // shift still due after the split
  localparam int ROUNDED_W = SUM_W - SUM_SH;

  // FIELD_RND has no bits below LOW_W, so it can be added after the low product drops them.
  localparam logic signed [SUM_W-1:0] SUM_RND = SUM_W'(FIELD_RND >> LOW_W);

  localparam logic signed [ROUNDED_W-1:0] FIELD_MAX = ROUNDED_W'((1 << (FIELD_W - 1)) - 1);
  localparam logic signed [ROUNDED_W-1:0] FIELD_MIN = -ROUNDED_W'(1 << (FIELD_W - 1));

  function automatic logic signed [FIELD_W-1:0] saturate(logic signed [ROUNDED_W-1:0] value);
    if (value > FIELD_MAX) begin
      return FIELD_MAX[FIELD_W-1:0];
    end
    if (value < FIELD_MIN) begin
      return FIELD_MIN[FIELD_W-1:0];
    end
    return value[FIELD_W-1:0];
  endfunction

  logic [FIELD_STAGES-1:0] stage_clk;

  for (genvar stage = 0; stage < FIELD_STAGES; stage++) begin : g_gate
    kkr_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // STAGE 1: PARTIAL PRODUCTS
  // The multiply is split at amplitude bit LOW_W to keep the stage short. The low product is
  // kept from bit LOW_W up, because the bits below cannot carry into the high product.
  logic signed [HIGH_W:0] amplitude_high;
  logic signed [LOW_W:0] amplitude_low;
  logic signed [PART_W-1:0] high_i;
  logic signed [PART_W-1:0] high_q;
  logic signed [PART_W-1:0] low_i;
  logic signed [PART_W-1:0] low_q;
  logic signed [PART_W-1:0] high_i_q;
  logic signed [PART_W-1:0] high_q_q;
  logic signed [PART_W-LOW_W-1:0] low_i_q;
  logic signed [PART_W-LOW_W-1:0] low_q_q;

  assign amplitude_high = {1'b0, amplitude[AMPLITUDE_W-1:LOW_W]};
  assign amplitude_low = {1'b0, amplitude[LOW_W-1:0]};
  assign high_i = amplitude_high * cos_in;
  assign high_q = amplitude_high * sin_in;
  assign low_i = amplitude_low * cos_in;
  assign low_q = amplitude_low * sin_in;

  always_ff @(posedge stage_clk[0]) begin
    high_i_q <= high_i;
    high_q_q <= high_q;
    low_i_q <= (PART_W-LOW_W)'(low_i >>> LOW_W);
    low_q_q <= (PART_W-LOW_W)'(low_q >>> LOW_W);
  end

  // STAGE 2: ROUND AND SATURATE
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  logic signed [ROUNDED_W-1:0] rounded_i;
  logic signed [ROUNDED_W-1:0] rounded_q;

  assign sum_i = SUM_W'(high_i_q) + SUM_W'(low_i_q) + SUM_RND;
  assign sum_q = SUM_W'(high_q_q) + SUM_W'(low_q_q) + SUM_RND;
  assign rounded_i = ROUNDED_W'(sum_i >>> SUM_SH);
  assign rounded_q = ROUNDED_W'(sum_q >>> SUM_SH);

  always_ff @(posedge stage_clk[1]) begin
    field_i <= saturate(rounded_i);
    field_q <= saturate(rounded_q);
  end

endmodule
