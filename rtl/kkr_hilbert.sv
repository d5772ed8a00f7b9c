// Antisymmetric 31-tap Hilbert FIR from log values to phase in turns.
module kkr_hilbert
  import kkr_pkg::*;
  import kkr_tables_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic [FIR_STAGES-1:0]                 stage_valid,
  input  logic [(WINDOW_SLOTS+1)*LOG_W-1:0]     window,   // slot 0 is sample n-15
  output logic [PHASE_W-1:0]                    phi       // U0.16 turns
);

  localparam int TAPS = FIR_NONZERO;
  localparam int DIFF_W = FIR_IN_W;
  localparam int DIGITS = FIR_TAP_W + 1;

  // Only phi modulo one turn is needed, so the sum is formed modulo 2^SUM_W.
  localparam int SUM_W = FIR_SH + PHASE_W;

  // TAP DIGITS
  // Taps are recoded to canonical signed digits. Every nonzero digit adds one row to the
  // compression tree.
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

  function automatic int tap_value(int tap);
    return int'(fir_tap(tap));
  endfunction

  function automatic int term_count();
    int count;
    count = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int position = 0; position < DIGITS; position++) begin
        if (csd_digit(tap_value(tap), position) != 0) count++;
      end
    end
    return count;
  endfunction

  // position of a term, as tap * DIGITS + digit
  function automatic int term_slot(int term);
    int count;
    int slot;
    count = 0;
    slot = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int position = 0; position < DIGITS; position++) begin
        if (csd_digit(tap_value(tap), position) != 0) begin
          if (count == term) slot = tap * DIGITS + position;
          count++;
        end
      end
    end
    return slot;
  endfunction

  // Every difference is stored offset by 2^(DIFF_W-1) and every negative digit adds an
  // inverted row, so all rows are unsigned. This row takes back both offsets and adds the rounding.
  function automatic logic [SUM_W-1:0] correction();
    longint total;
    total = longint'(FIR_RND);
    for (int tap = 0; tap < TAPS; tap++) begin
      total = total - (longint'(tap_value(tap)) <<< (DIFF_W - 1));
      for (int position = 0; position < DIGITS; position++) begin
        if (csd_digit(tap_value(tap), position) < 0) begin
          total = total - (((longint'(1) <<< DIFF_W) - 1) <<< position);
        end
      end
    end
    return SUM_W'(total);
  endfunction

  localparam int TERMS = term_count();
  localparam int ROWS = TERMS + 1;

  // rows left after each level of 3:2 compression
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Compression stops at KEPT_ROWS rows, and the last levels go with the final add.
  localparam int KEPT_ROWS = 4;

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > KEPT_ROWS) levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int STORED_ROWS = rows_after(LEVELS);

  logic [FIR_STAGES-1:0] stage_clk;

  for (genvar stage = 0; stage < FIR_STAGES; stage++) begin : g_gate
    kkr_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // STAGE 1: PRE-SUBTRACTION
  // d_k = L[n-k] - L[n+k], stored with its sign bit inverted (d_k + 2^12, unsigned)
  logic [DIFF_W-1:0] offset_diff_q [TAPS];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_diff
    localparam int LAG = 2 * tap + 1;

    logic [DIFF_W-1:0] diff;

    assign diff = {1'b0, window[(HALF_WINDOW - LAG) * LOG_W +: LOG_W]}
                - {1'b0, window[(HALF_WINDOW + LAG) * LOG_W +: LOG_W]};

    always_ff @(posedge stage_clk[0]) begin
      offset_diff_q[tap] <= {~diff[DIFF_W-1], diff[DIFF_W-2:0]};
    end
  end

  // even lags and the centre carry no tap
  logic [LOG_W-1:0] unused_slots [HALF_WINDOW];

  for (genvar slot = 1; slot < WINDOW_SLOTS; slot += 2) begin : g_unused
    assign unused_slots[slot / 2] = window[slot * LOG_W +: LOG_W];
  end

  // STAGE 2: PARTIAL PRODUCTS AND CARRY-SAVE COMPRESSION
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [SUM_W-1:0] rows [rows_after(level)];

    if (level == 0) begin : g_terms
      for (genvar term = 0; term < TERMS; term++) begin : g_term
        localparam int TAP = term_slot(term) / DIGITS;
        localparam int POSITION = term_slot(term) % DIGITS;
        localparam bit NEGATIVE = csd_digit(tap_value(TAP), POSITION) < 0;

        logic [DIFF_W-1:0] operand;

        assign operand = NEGATIVE ? ~offset_diff_q[TAP] : offset_diff_q[TAP];
        assign rows[term] = SUM_W'(operand) << POSITION;
      end

      assign rows[TERMS] = correction();
    end else begin : g_compress
      localparam int INPUTS = rows_after(level - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [SUM_W-1:0] a;
        logic [SUM_W-1:0] b;
        logic [SUM_W-1:0] c;

        assign a = g_level[level - 1].rows[3 * group];
        assign b = g_level[level - 1].rows[3 * group + 1];
        assign c = g_level[level - 1].rows[3 * group + 2];
        assign rows[2 * group] = a ^ b ^ c;
        assign rows[2 * group + 1] = {(a[SUM_W-2:0] & b[SUM_W-2:0])
                                      | (a[SUM_W-2:0] & c[SUM_W-2:0])
                                      | (b[SUM_W-2:0] & c[SUM_W-2:0]), 1'b0};
      end

      for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_pass
        assign rows[2 * GROUPS + rest] = g_level[level - 1].rows[3 * GROUPS + rest];
      end
    end
  end

  logic [SUM_W-1:0] rows_q [STORED_ROWS];

  always_ff @(posedge stage_clk[1]) begin
    rows_q <= g_level[LEVELS].rows;
  end

  // STAGE 3: FINAL ADD
  logic [SUM_W-1:0] total;

  always_comb begin
    total = '0;
    for (int row = 0; row < STORED_ROWS; row++) begin
      total += rows_q[row];
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    phi <= PHASE_W'(total >> FIR_SH);
  end

endmodule
