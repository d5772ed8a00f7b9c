// One hardened tile of the lane, S samples from bias removal to the reconstructed field.
module kkr_tile
  import kkr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]           scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]           scan_out,
  input  logic [SAMPLES_PER_TILE*SAMPLE_W-1:0]  adc_data,
  input  logic                                  adc_valid,
  output logic [SAMPLES_PER_TILE*LOG_W-1:0]     xo_data,
  output logic                                  xo_valid,
  input  logic [WINDOW_SLOTS*LOG_W-1:0]         xn_data,
  input  logic                                  xn_valid,
  output logic [BSUM_W-1:0]                     bsum_data,
  output logic                                  bsum_valid,
  input  logic [BIAS_W-1:0]                     bias_data,
  input  logic [NCO_W-1:0]                      nco_phase,
  input  logic [NCO_W-1:0]                      nco_freq,
  output logic [SAMPLES_PER_TILE*2*FIELD_W-1:0] fld_data,
  output logic                                  fld_valid,
  input  logic [FRAME_W-1:0]                    frm_in,
  output logic [FRAME_W-1:0]                    frm_out
);

  localparam int AMPLITUDE_EDGE = THETA_EDGE + SINCOS_STAGES;   // amplitude meets cos and sin

  // Chains are stitched after placement.
  assign scan_out = '0;

  // VALID PIPELINE
  logic [TILE_LATENCY:0] stage_valid;
  logic [TILE_LATENCY:0] incoming_valid;   // valid arriving at the register of each edge

  kkr_valid_pipeline u_valid_pipeline (
    .clk(clk),
    .rst_n(rst_n),
    .adc_valid(adc_valid),
    .xn_valid(xn_valid),
    .stage_valid(stage_valid)
  );

  assign incoming_valid = {stage_valid[TILE_LATENCY-1:0], adc_valid};
  assign bsum_valid = stage_valid[BSUM_EDGE];
  assign xo_valid = stage_valid[XO_EDGE];
  assign fld_valid = stage_valid[TILE_LATENCY];

  // INTENSITY AND BIAS SUM
  logic [SAMPLES_PER_TILE-1:0][INTENSITY_W-1:0] intensity;

  kkr_intensity u_intensity (
    .clk(clk),
    .scan_en(scan_en),
    .stage_valid(incoming_valid[BSUM_EDGE:0]),
    .adc_data(adc_data),
    .bias_data(bias_data),
    .intensity(intensity),
    .bsum_data(bsum_data)
  );

  // LOG AND AMPLITUDE
  logic [SAMPLES_PER_TILE-1:0][LOG_W-1:0] log_value;
  logic [SAMPLES_PER_TILE-1:0][AMPLITUDE_W-1:0] amplitude;

  kkr_log_sqrt u_log_sqrt (
    .clk(clk),
    .scan_en(scan_en),
    .stage_valid(incoming_valid[XO_EDGE -: QUAD_STAGES+2]),
    .intensity(intensity),
    .log_value(log_value),
    .amplitude(amplitude)
  );

  assign xo_data = log_value;

  // OWN VALUES TO THE WINDOW
  logic [SAMPLES_PER_TILE*LOG_W-1:0] own_value;

  kkr_delay_line #(
    .WIDTH(SAMPLES_PER_TILE*LOG_W),
    .STAGES(EXCHANGE_DELAY)
  ) u_own_delay (
    .clk(clk),
    .scan_en(scan_en),
    .stage_valid(incoming_valid[WINDOW_EDGE -: EXCHANGE_DELAY]),
    .data_in(log_value),
    .data_out(own_value)
  );

  // WINDOW
  logic [SAMPLES_PER_TILE-1:0][(WINDOW_SLOTS+1)*LOG_W-1:0] window;

  kkr_window u_window (
    .clk(clk),
    .scan_en(scan_en),
    .xn_valid(xn_valid),
    .xn_data(xn_data),
    .own_data(own_value),
    .window(window)
  );

  // AMPLITUDE TO THE FIELD MULTIPLY
  logic [SAMPLES_PER_TILE-1:0][AMPLITUDE_W-1:0] amplitude_late;

  kkr_delay_line #(
    .WIDTH(SAMPLES_PER_TILE*AMPLITUDE_W),
    .STAGES(AMPLITUDE_EDGE - XO_EDGE)
  ) u_amplitude_delay (
    .clk(clk),
    .scan_en(scan_en),
    .stage_valid(incoming_valid[AMPLITUDE_EDGE -: AMPLITUDE_EDGE-XO_EDGE]),
    .data_in(amplitude),
    .data_out(amplitude_late)
  );

  // NCO LANE PHASE
  logic [SAMPLES_PER_TILE-1:0][PHASE_W-1:0] lane_phase;

  kkr_nco_phase u_nco_phase (
    .clk(clk),
    .scan_en(scan_en),
    .stage_valid(incoming_valid[NCO_EDGE +: 2]),
    .nco_phase(nco_phase),
    .nco_freq(nco_freq),
    .lane_phase(lane_phase)
  );

  // HILBERT FIR
  logic [SAMPLES_PER_TILE-1:0][PHASE_W-1:0] phi;

  for (genvar lane = 0; lane < SAMPLES_PER_TILE; lane++) begin : g_fir
    kkr_hilbert u_hilbert (
      .clk(clk),
      .scan_en(scan_en),
      .stage_valid(incoming_valid[THETA_EDGE-1 -: FIR_STAGES]),
      .window(window[lane]),
      .phi(phi[lane])
    );
  end

  // TONE REMOVAL
  logic [SAMPLES_PER_TILE-1:0][PHASE_W-1:0] theta;

  kkr_theta u_theta (
    .clk(clk),
    .scan_en(scan_en),
    .stage_valid(incoming_valid[THETA_EDGE]),
    .phi(phi),
    .lane_phase(lane_phase),
    .theta(theta)
  );

  // SIN, COS AND FIELD
  for (genvar lane = 0; lane < SAMPLES_PER_TILE; lane++) begin : g_field
    logic [TRIG_W-1:0] cos_value;
    logic [TRIG_W-1:0] sin_value;

    kkr_sincos u_sincos (
      .clk(clk),
      .scan_en(scan_en),
      .stage_valid(incoming_valid[AMPLITUDE_EDGE -: SINCOS_STAGES]),
      .theta(theta[lane]),
      .cos_out(cos_value),
      .sin_out(sin_value)
    );

    kkr_field u_field (
      .clk(clk),
      .scan_en(scan_en),
      .stage_valid(incoming_valid[TILE_LATENCY -: FIELD_STAGES]),
      .amplitude(amplitude_late[lane]),
      .cos_in(cos_value),
      .sin_in(sin_value),
      .field_i(fld_data[2*FIELD_W*lane +: FIELD_W]),
      .field_q(fld_data[2*FIELD_W*lane+FIELD_W +: FIELD_W])
    );
  end

  // PASS-THROUGH
  kkr_pass_through #(
    .WIDTH(FRAME_W)
  ) u_pass_through (
    .clk(clk),
    .frm_in(frm_in),
    .frm_out(frm_out)
  );

endmodule
