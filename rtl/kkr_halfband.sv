// One half-band decimator output, I and Q, from pre-add to the saturated output register.
module kkr_halfband
  import kkr_pkg::*;
  import kkr_tables_pkg::*;
#(
  localparam int PAIRS = (HB_TAPS + 1) / 4   // nonzero taps each side, lags 1, 3, 5
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic [2:0]                        stage_valid,   // incoming valid at the pre-add, sum and output registers
  input  logic [2*FIELD_W-1:0]              centre,        // I low, Q high
  input  logic [PAIRS-1:0][2*FIELD_W-1:0]   early,         // sample n_c - (2k+1)
  input  logic [PAIRS-1:0][2*FIELD_W-1:0]   late,          // sample n_c + (2k+1)
  output logic [2*FIELD_W-1:0]              result
);

  localparam int PAIR_W = FIELD_W + 1;
  localparam int SHIFTED_W = HB_ACC_W - HB_SH;
  localparam int DIGITS = HB_TAP_W + 1;
  localparam int CENTRE_DIGITS = HB_CENTRE_W + 1;

  // CANONICAL SIGNED DIGITS
  function automatic int csd_digit(int value, int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int index = 0; index <= position; index++) begin
      digit = rest[0] ? 2 - (rest & 3) : 0;
      rest = (rest - digit) >>> 1;
    end
    return digit;
  endfunction

  function automatic int tap_value(int pair);
    return int'(hb_tap(pair));
  endfunction

  function automatic bit counted(int digit, bit negative_only);
    return negative_only ? digit < 0 : digit != 0;
  endfunction

  function automatic int row_count(bit negative_only);
    int count;
    count = 0;
    for (int position = 0; position < CENTRE_DIGITS; position++) begin
      if (counted(csd_digit(HB_D0, position), negative_only)) count++;
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int position = 0; position < DIGITS; position++) begin
        if (counted(csd_digit(tap_value(pair), position), negative_only)) count++;
      end
    end
    return count;
  endfunction

  localparam int ROWS = row_count(1'b0);
  localparam int NEGATIVE_ROWS = row_count(1'b1);
  localparam int CARRY_W = $clog2(ROWS + 1);
  localparam int LOWER_W = HB_SH + CARRY_W;

  // One row per nonzero digit, the shifted pre-added value, inverted for a negative digit with its
  // one added in the constant. Each row is split at bit HB_SH. The high parts are summed as they are
  // and the low parts only for their carry into bit HB_SH, so the wide carry chain of the full sum
  // never forms. The result is exact because the rounded value fits in SHIFTED_W bits.
  function automatic logic [SHIFTED_W+CARRY_W-1:0] split_sum(
    input logic signed [FIELD_W-1:0] centre_value,
    input logic signed [PAIRS-1:0][PAIR_W-1:0] pair_value
  );
    logic [SHIFTED_W-1:0] upper;
    logic [LOWER_W-1:0] lower;
    logic [HB_ACC_W-1:0] row;
    upper = '0;
    lower = LOWER_W'(HB_RND + NEGATIVE_ROWS);
    for (int position = 0; position < CENTRE_DIGITS; position++) begin
      row = HB_ACC_W'(centre_value) <<< position;
      if (csd_digit(HB_D0, position) < 0) row = ~row;
      if (csd_digit(HB_D0, position) != 0) begin
        upper = upper + row[HB_ACC_W-1:HB_SH];
        lower = lower + LOWER_W'(row[HB_SH-1:0]);
      end
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int position = 0; position < DIGITS; position++) begin
        row = HB_ACC_W'($signed(pair_value[pair])) <<< position;
        if (csd_digit(tap_value(pair), position) < 0) row = ~row;
        if (csd_digit(tap_value(pair), position) != 0) begin
          upper = upper + row[HB_ACC_W-1:HB_SH];
          lower = lower + LOWER_W'(row[HB_SH-1:0]);
        end
      end
    end
    return {upper, lower[LOWER_W-1:HB_SH]};
  endfunction

  // STAGE CLOCKS
  logic [2:0] stage_clk;

  for (genvar stage = 0; stage < 3; stage++) begin : g_gate
    kkr_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    // PRE-ADD
    logic signed [FIELD_W-1:0] centre_q;
    logic signed [PAIRS-1:0][PAIR_W-1:0] pair_q;

    always_ff @(posedge stage_clk[0]) begin
      centre_q <= centre[part*FIELD_W +: FIELD_W];
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_q[pair] <= PAIR_W'($signed(early[pair][part*FIELD_W +: FIELD_W])) + PAIR_W'($signed(late[pair][part*FIELD_W +: FIELD_W]));
      end
    end

    // SUM AND ROUND
    logic [SHIFTED_W-1:0] upper_q;
    logic [CARRY_W-1:0] carry_q;
    logic [SHIFTED_W-1:0] shifted;

    always_ff @(posedge stage_clk[1]) begin
      {upper_q, carry_q} <= split_sum(centre_q, pair_q);
    end

    assign shifted = upper_q + SHIFTED_W'(carry_q);

    // SATURATE
    logic [SHIFTED_W-FIELD_W:0] top_bits;
    logic signed [FIELD_W-1:0] saturated;

    assign top_bits = shifted[SHIFTED_W-1:FIELD_W-1];

    always_comb begin
      if (top_bits == '0 || top_bits == '1) saturated = shifted[FIELD_W-1:0];
      else saturated = {shifted[SHIFTED_W-1], {(FIELD_W-1){~shifted[SHIFTED_W-1]}}};
    end

    always_ff @(posedge stage_clk[2]) begin
      result[part*FIELD_W +: FIELD_W] <= saturated;
    end
  end

endmodule
