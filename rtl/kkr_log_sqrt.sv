// Log value and amplitude of every lane's intensity, by normalization and piecewise quadratics.
module kkr_log_sqrt
  import kkr_pkg::*;
  import kkr_tables_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          scan_en,
  input  logic [QUAD_STAGES+1:0]                        stage_valid,   // arriving at normalizer, quadratic and output registers
  input  logic [SAMPLES_PER_TILE-1:0][INTENSITY_W-1:0]  intensity,
  output logic [SAMPLES_PER_TILE-1:0][LOG_W-1:0]        log_value,     // U4.8
  output logic [SAMPLES_PER_TILE-1:0][AMPLITUDE_W-1:0]  amplitude      // U6.6
);

  localparam int STAGES = QUAD_STAGES + 2;
  localparam int MANTISSA_W = INTENSITY_W - 1;

  // OUTPUT RANGES
  // Each quadratic keeps only the unsigned bits of its output range, because neither result can be negative.
  function automatic int unsigned_width(int high);
    int width;
    width = 1;
    while (longint'(high) >= (longint'(1) <<< width)) begin
      width++;
    end
    return width;
  endfunction

  localparam int LOG_OUT_W = unsigned_width(LOG_Y_MAX);
  localparam int ROOT_W = unsigned_width(SQRT_Y_MAX);
  localparam int POSITION_MAX = INTENSITY_W - 1;
  localparam int SCALED_W = ROOT_W + (POSITION_MAX >> 1) + 1;

  // Saturation is built only where the table's range can reach it.
  localparam longint LOG_PEAK = (longint'(POSITION_MAX) <<< 8) + longint'(LOG_Y_MAX);
  localparam longint AMPLITUDE_PEAK = ((longint'(SQRT_Y_MAX) <<< (POSITION_MAX >> 1)) + longint'(AMPLITUDE_RND)) >>> AMPLITUDE_SH;
  localparam logic [LOG_W-1:0] LOG_MAX = '1;
  localparam logic [AMPLITUDE_W-1:0] AMPLITUDE_MAX = '1;
  localparam bit LOG_SATURATES = LOG_PEAK > longint'(LOG_MAX);
  localparam bit AMPLITUDE_SATURATES = AMPLITUDE_PEAK > longint'(AMPLITUDE_MAX);

  // CLOCK GATES
  logic normalizer_clk;
  logic output_clk;

  kkr_clock_gate u_normalizer_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .scan_en(scan_en),
    .gated_clk(normalizer_clk)
  );

  kkr_clock_gate u_output_gate (
    .clk(clk),
    .enable(stage_valid[STAGES-1]),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  // NORMALIZER
  logic [SAMPLES_PER_TILE-1:0][2:0] exponent;   // p - 4
  logic [SAMPLES_PER_TILE-1:0][MANTISSA_W-1:0] mantissa;
  logic [SAMPLES_PER_TILE-1:0][2:0] exponent_q;
  logic [SAMPLES_PER_TILE-1:0][MANTISSA_W-1:0] mantissa_q;

  for (genvar lane = 0; lane < SAMPLES_PER_TILE; lane++) begin : g_normalizer
    kkr_normalizer u_normalizer (
      .intensity(intensity[lane]),
      .exponent(exponent[lane]),
      .mantissa(mantissa[lane])
    );
  end

  always_ff @(posedge normalizer_clk) begin
    exponent_q <= exponent;
    mantissa_q <= mantissa;
  end

  // EXPONENT ALONGSIDE THE QUADRATICS
  logic [SAMPLES_PER_TILE-1:0][2:0] exponent_late;

  kkr_delay_line #(
    .WIDTH(SAMPLES_PER_TILE*3),
    .STAGES(QUAD_STAGES)
  ) u_exponent_delay (
    .clk(clk),
    .scan_en(scan_en),
    .stage_valid(stage_valid[QUAD_STAGES:1]),
    .data_in(exponent_q),
    .data_out(exponent_late)
  );

  for (genvar lane = 0; lane < SAMPLES_PER_TILE; lane++) begin : g_lane

    // LOG QUADRATIC
    logic [LOG_SEG_W-1:0] log_segment;
    logic [LOG_OUT_W-1:0] log_y;

    assign log_segment = mantissa_q[lane][MANTISSA_W-1 -: LOG_SEG_W];

    kkr_quadratic #(
      .C0_W(LOG_C0_W),
      .C1_W(LOG_C1_W),
      .C2_W(LOG_C2_W),
      .DX_W(LOG_DX_W),
      .T1_W(LOG_T1_W),
      .T2_W(LOG_T2_W),
      .SH2(LOG_SH2),
      .SH1(LOG_SH1),
      .SH0(LOG_SH0),
      .RND(LOG_RND),
      .OUT_W(LOG_OUT_W)
    ) u_log (
      .clk(clk),
      .scan_en(scan_en),
      .stage_valid(stage_valid[QUAD_STAGES:1]),
      .c0(log_c0(int'(log_segment))),
      .c1(log_c1(int'(log_segment))),
      .c2(log_c2(int'(log_segment))),
      .dx(mantissa_q[lane][LOG_DX_W-1:0]),
      .y(log_y)
    );

    // SQRT QUADRATIC
    logic [SQRT_SEG_W-1:0] sqrt_segment;
    logic [ROOT_W-1:0] root;

    assign sqrt_segment = {exponent_q[lane][0], mantissa_q[lane][MANTISSA_W-1 -: SQRT_SEG_W-1]};

    kkr_quadratic #(
      .C0_W(SQRT_C0_W),
      .C1_W(SQRT_C1_W),
      .C2_W(SQRT_C2_W),
      .DX_W(SQRT_DX_W),
      .T1_W(SQRT_T1_W),
      .T2_W(SQRT_T2_W),
      .SH2(SQRT_SH2),
      .SH1(SQRT_SH1),
      .SH0(SQRT_SH0),
      .RND(SQRT_RND),
      .OUT_W(ROOT_W)
    ) u_sqrt (
      .clk(clk),
      .scan_en(scan_en),
      .stage_valid(stage_valid[QUAD_STAGES:1]),
      .c0(sqrt_c0(int'(sqrt_segment))),
      .c1(sqrt_c1(int'(sqrt_segment))),
      .c2(sqrt_c2(int'(sqrt_segment))),
      .dx(mantissa_q[lane][SQRT_DX_W-1:0]),
      .y(root)
    );

    // OUTPUT REGISTERS
    logic [3:0] position;
    logic [LOG_W:0] log_sum;
    logic [LOG_W-1:0] log_next;
    logic [SCALED_W-1:0] scaled;
    logic [SCALED_W-AMPLITUDE_SH-1:0] amplitude_wide;
    logic [AMPLITUDE_W-1:0] amplitude_next;

    assign position = {1'b0, exponent_late[lane]} + 4'd4;

    assign log_sum = {1'b0, position, 8'h00} + (LOG_W+1)'(log_y);
    assign log_next = LOG_SATURATES && log_sum > (LOG_W+1)'(LOG_MAX) ? LOG_MAX : log_sum[LOG_W-1:0];

    assign scaled = (SCALED_W'(root) << (position >> 1)) + SCALED_W'(AMPLITUDE_RND);
    assign amplitude_wide = (SCALED_W-AMPLITUDE_SH)'(scaled >> AMPLITUDE_SH);
    assign amplitude_next = AMPLITUDE_SATURATES && amplitude_wide > (SCALED_W-AMPLITUDE_SH)'(AMPLITUDE_MAX) ? AMPLITUDE_MAX : amplitude_wide[AMPLITUDE_W-1:0];

    always_ff @(posedge output_clk) begin
      log_value[lane] <= log_next;
      amplitude[lane] <= amplitude_next;
    end
  end

endmodule
