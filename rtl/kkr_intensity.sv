// Sample registers, bias subtraction with the intensity floor, and the tile's intensity sum.
module kkr_intensity
  import kkr_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          scan_en,
  input  logic [2:0]                                    stage_valid,   // arriving at x, I and bsum
  input  logic [SAMPLES_PER_TILE-1:0][SAMPLE_W-1:0]     adc_data,
  input  logic [BIAS_W-1:0]                             bias_data,
  output logic [SAMPLES_PER_TILE-1:0][INTENSITY_W-1:0]  intensity,
  output logic [BSUM_W-1:0]                             bsum_data
);

  // CLOCK GATES
  logic [2:0] stage_clk;

  for (genvar stage = 0; stage < 3; stage++) begin : g_gate
    kkr_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // BIAS REGISTER
  logic [BIAS_W-1:0] bias;

  always_ff @(posedge clk) begin
    bias <= bias_data;
  end

  // SAMPLE REGISTERS
  logic [SAMPLES_PER_TILE-1:0][SAMPLE_W-1:0] sample;

  always_ff @(posedge stage_clk[0]) begin
    sample <= adc_data;
  end

  // INTENSITY
  localparam logic signed [INTENSITY_W:0] FLOOR = {1'b0, INTENSITY_FLOOR};

  logic [SAMPLES_PER_TILE-1:0][INTENSITY_W-1:0] clamped;

  for (genvar lane = 0; lane < SAMPLES_PER_TILE; lane++) begin : g_lane
    logic signed [INTENSITY_W:0] difference;

    assign difference = {1'b0, sample[lane], 4'b0000} - {1'b0, bias};
    assign clamped[lane] = difference < FLOOR ? INTENSITY_FLOOR : difference[INTENSITY_W-1:0];
  end

  always_ff @(posedge stage_clk[1]) begin
    intensity <= clamped;
  end

  // PARTIAL SUM FOR THE BIAS LOOP
  logic [BSUM_W-1:0] sum;

  always_comb begin
    sum = '0;
    for (int lane = 0; lane < SAMPLES_PER_TILE; lane++) begin
      sum = sum + BSUM_W'(intensity[lane]);
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    bsum_data <= sum;
  end

endmodule
