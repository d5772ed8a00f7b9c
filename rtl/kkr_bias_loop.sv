// Bias tracking loop from the tiles' partial sums to the broadcast bias under each tile.
module kkr_bias_loop
  import kkr_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      core_reset_n,
  input  logic [1:0]                half_reset_n,
  input  logic [TILES*BSUM_W-1:0]   bsum_data,
  input  logic [TILES-1:0]          bsum_valid,
  input  logic                      core_ready,       // configuration loaded
  input  logic                      freeze,
  input  logic [2:0]                loop_k,           // k = 4 + loop_k
  input  logic [BIAS_W-1:0]         target,
  input  logic                      bias_load,        // reload, freeze capture or BIAS write while frozen
  input  logic [BIAS_W-1:0]         bias_load_value,
  output logic [BIAS_W-1:0]         bias_live,
  output logic                      rail,             // the update was clamped at a bound
  output logic [TILES*BIAS_W-1:0]   tile_bias
);

  localparam int HALF_TILES = TILES / 2;
  localparam int QUARTER_W = BSUM_W + $clog2(HALF_TILES);
  localparam int TOTAL_W = QUARTER_W + 1;
  localparam int ERROR_W = TOTAL_W + 1;
  localparam int SUM_W = ACC_W + 2;
  localparam int FRACTION_W = ACC_W - BIAS_W;

  // EDGE 3: QUARTER SUMS
  logic [1:0] quarter_valid;
  logic [1:0][QUARTER_W-1:0] quarter_sum;

  for (genvar half = 0; half < 2; half++) begin : g_quarter
    logic all_valid;
    logic [QUARTER_W-1:0] sum;
    logic quarter_clk;

    assign all_valid = &bsum_valid[half*HALF_TILES +: HALF_TILES];

    always_comb begin
      sum = '0;
      for (int tile = half * HALF_TILES; tile < (half + 1) * HALF_TILES; tile++) begin
        sum = sum + QUARTER_W'(bsum_data[tile*BSUM_W +: BSUM_W]);
      end
    end

    kkr_clock_gate u_gate (
      .clk(clk),
      .enable(all_valid),
      .scan_en(scan_en),
      .gated_clk(quarter_clk)
    );

    always_ff @(posedge clk) begin
      if (!half_reset_n[half]) begin
        quarter_valid[half] <= 1'b0;
      end else begin
        quarter_valid[half] <= all_valid;
      end
    end

    always_ff @(posedge quarter_clk) begin
      quarter_sum[half] <= sum;
    end
  end

  // EDGE 4: TOTAL AND ERROR
  logic error_enable;
  logic error_clk;
  logic error_valid;
  logic signed [ERROR_W-1:0] target_total;
  logic signed [ERROR_W-1:0] error_next;
  logic signed [ERROR_W-1:0] error;

  assign error_enable = &quarter_valid;
  assign target_total = ERROR_W'(VECTOR_SAMPLES * target);
  assign error_next = ERROR_W'(quarter_sum[0]) + ERROR_W'(quarter_sum[1]) - target_total;

  kkr_clock_gate u_error_gate (
    .clk(clk),
    .enable(error_enable),
    .scan_en(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= error_enable;
    end
  end

  always_ff @(posedge error_clk) begin
    error <= error_next;
  end

  // EDGE 5: ACCUMULATOR
  // err >>> (k - 3) with k = 4 + loop_k puts err, in 1/16 count, on the 2^-12 count grid of the
  // accumulator with the loop gain 2^-k for S = 4.
  logic [ACC_W-1:0] accumulator;
  logic signed [ERROR_W-1:0] step;
  logic signed [SUM_W-1:0] sum_next;
  logic [ACC_W-1:0] saturated;
  logic clamped;
  logic running;

  assign step = error >>> ({1'b0, loop_k} + 4'd1);
  assign sum_next = $signed({2'b00, accumulator}) + SUM_W'(step);
  assign running = error_valid & core_ready & !freeze;
  assign clamped = sum_next[SUM_W-1] | (sum_next[SUM_W-2:ACC_W] != '0);

  always_comb begin
    if (sum_next[SUM_W-1]) begin
      saturated = '0;
    end else if (sum_next[SUM_W-2:ACC_W] != '0) begin
      saturated = '1;
    end else begin
      saturated = sum_next[ACC_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      accumulator <= '0;
    end else if (bias_load) begin
      accumulator <= {bias_load_value, FRACTION_W'(0)};
    end else if (running) begin
      accumulator <= saturated;
    end
  end

  assign bias_live = accumulator[ACC_W-1 -: BIAS_W];
  assign rail = running & !bias_load & clamped;

  // EDGE 6: BROADCAST RELAY
  logic [1:0][BIAS_W-1:0] relay_bias;

  always_ff @(posedge clk) begin
    relay_bias[0] <= bias_live;
    relay_bias[1] <= bias_live;
  end

  // EDGE 7: BROADCAST UNDER EACH TILE
  for (genvar tile = 0; tile < TILES; tile++) begin : g_broadcast
    always_ff @(posedge clk) begin
      tile_bias[tile*BIAS_W +: BIAS_W] <= relay_bias[tile / HALF_TILES];
    end
  end

endmodule
