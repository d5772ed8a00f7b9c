// Kramers-Kronig reconstruction lane: eight tiles in a row and the shared top.
module kkr_lane
  import kkr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    pclk,
  input  logic                                    rst_n,
  input  logic                                    presetn,
  input  logic                                    scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]             scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]             scan_out,
  input  logic [VECTOR_SAMPLES*SAMPLE_W-1:0]      adc_data,
  input  logic                                    adc_valid,
  output logic [4*SAMPLES_PER_TILE*2*FIELD_W-1:0] fld_data,
  output logic                                    fld_valid,
  input  logic [287:0]                            frm_in,
  output logic [287:0]                            frm_out,
  input  logic                                    apb_psel,
  input  logic                                    apb_penable,
  input  logic                                    apb_pwrite,
  input  logic [11:0]                             apb_paddr,
  input  logic [31:0]                             apb_pwdata,
  output logic [31:0]                             apb_prdata,
  output logic                                    apb_pready,
  output logic                                    apb_pslverr
);

  localparam int TILE_SAMPLE_BITS = SAMPLES_PER_TILE * SAMPLE_W;
  localparam int TILE_LOG_BITS = SAMPLES_PER_TILE * LOG_W;
  localparam int TILE_WINDOW_BITS = WINDOW_SLOTS * LOG_W;
  localparam int TILE_FIELD_BITS = SAMPLES_PER_TILE * 2 * FIELD_W;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  logic core_reset_n;
  logic exchange_reset_n;
  logic decimator_reset_n;
  logic [1:0] half_reset_n;
  logic [TILES-1:0] tile_reset_n;
  logic apb_reset_n;

  kkr_reset_control u_reset_control (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .core_reset_n(core_reset_n),
    .exchange_reset_n(exchange_reset_n),
    .decimator_reset_n(decimator_reset_n),
    .half_reset_n(half_reset_n),
    .tile_reset_n(tile_reset_n),
    .apb_reset_n(apb_reset_n)
  );

  // APB REGISTERS
  logic reg_freeze;
  logic [2:0] reg_loop_k;
  logic [BIAS_W-1:0] reg_target;
  logic [BIAS_W-1:0] reg_bias;
  logic [NCO_W-1:0] reg_freq;
  logic config_write;
  logic bias_write;
  logic ready_view;
  logic alive_view;
  logic undelivered;
  logic capture;
  logic mirror;
  logic readback_freeze;
  logic [2:0] readback_loop_k;
  logic [BIAS_W-1:0] readback_target;
  logic [BIAS_W-1:0] readback_bias;
  logic [NCO_W-1:0] readback_freq;
  logic [BIAS_W-1:0] readback_live;
  logic readback_rail;

  kkr_apb_regs u_apb_regs (
    .pclk(pclk),
    .reset_n(apb_reset_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .freeze(reg_freeze),
    .loop_k(reg_loop_k),
    .target(reg_target),
    .bias(reg_bias),
    .freq(reg_freq),
    .config_write(config_write),
    .bias_write(bias_write),
    .ready_view(ready_view),
    .alive_view(alive_view),
    .undelivered(undelivered),
    .capture(capture),
    .mirror(mirror),
    .readback_freeze(readback_freeze),
    .readback_loop_k(readback_loop_k),
    .readback_target(readback_target),
    .readback_bias(readback_bias),
    .readback_freq(readback_freq),
    .readback_live(readback_live),
    .readback_rail(readback_rail)
  );

  // CONFIGURATION CROSSING
  logic core_ready;
  logic loop_hold;
  logic [2:0] loop_k;
  logic [BIAS_W-1:0] target;
  logic [NCO_W-1:0] freq;
  logic bias_load;
  logic [BIAS_W-1:0] bias_load_value;
  logic [BIAS_W-1:0] bias_live;
  logic loop_rail;

  kkr_config_crossing u_config_crossing (
    .pclk(pclk),
    .apb_reset_n(apb_reset_n),
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .reg_freeze(reg_freeze),
    .reg_loop_k(reg_loop_k),
    .reg_target(reg_target),
    .reg_bias(reg_bias),
    .reg_freq(reg_freq),
    .config_write(config_write),
    .bias_write(bias_write),
    .ready_view(ready_view),
    .alive_view(alive_view),
    .undelivered(undelivered),
    .capture(capture),
    .mirror(mirror),
    .readback_freeze(readback_freeze),
    .readback_loop_k(readback_loop_k),
    .readback_target(readback_target),
    .readback_bias(readback_bias),
    .readback_freq(readback_freq),
    .readback_live(readback_live),
    .readback_rail(readback_rail),
    .bias_live(bias_live),
    .rail(loop_rail),
    .core_ready(core_ready),
    .loop_hold(loop_hold),
    .loop_k(loop_k),
    .target(target),
    .freq(freq),
    .bias_load(bias_load),
    .bias_load_value(bias_load_value)
  );

  // ADC INPUT
  logic centre_valid;
  logic [VECTOR_SAMPLES*SAMPLE_W-1:0] tile_adc_data;
  logic [TILES-1:0] tile_adc_valid;

  kkr_adc_input u_adc_input (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset_n(core_reset_n),
    .half_reset_n(half_reset_n),
    .tile_reset_n(tile_reset_n),
    .core_ready(core_ready),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .centre_valid(centre_valid),
    .tile_data(tile_adc_data),
    .tile_valid(tile_adc_valid)
  );

  // BIAS LOOP
  logic [TILES*BSUM_W-1:0] bsum_data;
  logic [TILES-1:0] bsum_valid;
  logic [TILES*BIAS_W-1:0] tile_bias;

  kkr_bias_loop u_bias_loop (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset_n(core_reset_n),
    .half_reset_n(half_reset_n),
    .bsum_data(bsum_data),
    .bsum_valid(bsum_valid),
    .core_ready(core_ready),
    .freeze(loop_hold),
    .loop_k(loop_k),
    .target(target),
    .bias_load(bias_load),
    .bias_load_value(bias_load_value),
    .bias_live(bias_live),
    .rail(loop_rail),
    .tile_bias(tile_bias)
  );

  // NCO
  logic [TILES*NCO_W-1:0] tile_phase;
  logic [TILES*NCO_W-1:0] tile_freq;

  kkr_nco u_nco (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .centre_valid(centre_valid),
    .freq(freq),
    .tile_phase(tile_phase),
    .tile_freq(tile_freq)
  );

  // EXCHANGE
  logic [TILES*TILE_LOG_BITS-1:0] xo_data;
  logic [TILES-1:0] xo_valid;
  logic [TILES*TILE_WINDOW_BITS-1:0] xn_data;
  logic [TILES-1:0] xn_valid;

  kkr_exchange u_exchange (
    .clk(clk),
    .rst_n(exchange_reset_n),
    .scan_en(scan_en),
    .xo_data(xo_data),
    .xo_valid(xo_valid),
    .xn_data(xn_data),
    .xn_valid(xn_valid)
  );

  // DECIMATOR
  logic [TILES*TILE_FIELD_BITS-1:0] field_data;
  logic [TILES-1:0] field_valid;

  kkr_decimator u_decimator (
    .clk(clk),
    .rst_n(decimator_reset_n),
    .scan_en(scan_en),
    .field_data(field_data),
    .field_valid(field_valid),
    .fld_data(fld_data),
    .fld_valid(fld_valid)
  );

  // TILES
  // The pass-through has its flop stages in the tiles only.
  logic [TILES:0][287:0] framer;

  assign framer[0] = frm_in;
  assign frm_out = framer[TILES];

  kkr_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_reset_n[0]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .adc_data(tile_adc_data[0*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .adc_valid(tile_adc_valid[0]),
    .xo_data(xo_data[0*TILE_LOG_BITS +: TILE_LOG_BITS]),
    .xo_valid(xo_valid[0]),
    .xn_data(xn_data[0*TILE_WINDOW_BITS +: TILE_WINDOW_BITS]),
    .xn_valid(xn_valid[0]),
    .bsum_data(bsum_data[0*BSUM_W +: BSUM_W]),
    .bsum_valid(bsum_valid[0]),
    .bias_data(tile_bias[0*BIAS_W +: BIAS_W]),
    .nco_phase(tile_phase[0*NCO_W +: NCO_W]),
    .nco_freq(tile_freq[0*NCO_W +: NCO_W]),
    .fld_data(field_data[0*TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_valid(field_valid[0]),
    .frm_in(framer[0]),
    .frm_out(framer[1])
  );

  kkr_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_reset_n[1]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .adc_data(tile_adc_data[1*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .adc_valid(tile_adc_valid[1]),
    .xo_data(xo_data[1*TILE_LOG_BITS +: TILE_LOG_BITS]),
    .xo_valid(xo_valid[1]),
    .xn_data(xn_data[1*TILE_WINDOW_BITS +: TILE_WINDOW_BITS]),
    .xn_valid(xn_valid[1]),
    .bsum_data(bsum_data[1*BSUM_W +: BSUM_W]),
    .bsum_valid(bsum_valid[1]),
    .bias_data(tile_bias[1*BIAS_W +: BIAS_W]),
    .nco_phase(tile_phase[1*NCO_W +: NCO_W]),
    .nco_freq(tile_freq[1*NCO_W +: NCO_W]),
    .fld_data(field_data[1*TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_valid(field_valid[1]),
    .frm_in(framer[1]),
    .frm_out(framer[2])
  );

  kkr_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_reset_n[2]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .adc_data(tile_adc_data[2*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .adc_valid(tile_adc_valid[2]),
    .xo_data(xo_data[2*TILE_LOG_BITS +: TILE_LOG_BITS]),
    .xo_valid(xo_valid[2]),
    .xn_data(xn_data[2*TILE_WINDOW_BITS +: TILE_WINDOW_BITS]),
    .xn_valid(xn_valid[2]),
    .bsum_data(bsum_data[2*BSUM_W +: BSUM_W]),
    .bsum_valid(bsum_valid[2]),
    .bias_data(tile_bias[2*BIAS_W +: BIAS_W]),
    .nco_phase(tile_phase[2*NCO_W +: NCO_W]),
    .nco_freq(tile_freq[2*NCO_W +: NCO_W]),
    .fld_data(field_data[2*TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_valid(field_valid[2]),
    .frm_in(framer[2]),
    .frm_out(framer[3])
  );

  kkr_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_reset_n[3]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .adc_data(tile_adc_data[3*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .adc_valid(tile_adc_valid[3]),
    .xo_data(xo_data[3*TILE_LOG_BITS +: TILE_LOG_BITS]),
    .xo_valid(xo_valid[3]),
    .xn_data(xn_data[3*TILE_WINDOW_BITS +: TILE_WINDOW_BITS]),
    .xn_valid(xn_valid[3]),
    .bsum_data(bsum_data[3*BSUM_W +: BSUM_W]),
    .bsum_valid(bsum_valid[3]),
    .bias_data(tile_bias[3*BIAS_W +: BIAS_W]),
    .nco_phase(tile_phase[3*NCO_W +: NCO_W]),
    .nco_freq(tile_freq[3*NCO_W +: NCO_W]),
    .fld_data(field_data[3*TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_valid(field_valid[3]),
    .frm_in(framer[3]),
    .frm_out(framer[4])
  );

  kkr_tile u_tile4 (
    .clk(clk),
    .rst_n(tile_reset_n[4]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .adc_data(tile_adc_data[4*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .adc_valid(tile_adc_valid[4]),
    .xo_data(xo_data[4*TILE_LOG_BITS +: TILE_LOG_BITS]),
    .xo_valid(xo_valid[4]),
    .xn_data(xn_data[4*TILE_WINDOW_BITS +: TILE_WINDOW_BITS]),
    .xn_valid(xn_valid[4]),
    .bsum_data(bsum_data[4*BSUM_W +: BSUM_W]),
    .bsum_valid(bsum_valid[4]),
    .bias_data(tile_bias[4*BIAS_W +: BIAS_W]),
    .nco_phase(tile_phase[4*NCO_W +: NCO_W]),
    .nco_freq(tile_freq[4*NCO_W +: NCO_W]),
    .fld_data(field_data[4*TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_valid(field_valid[4]),
    .frm_in(framer[4]),
    .frm_out(framer[5])
  );

  kkr_tile u_tile5 (
    .clk(clk),
    .rst_n(tile_reset_n[5]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .adc_data(tile_adc_data[5*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .adc_valid(tile_adc_valid[5]),
    .xo_data(xo_data[5*TILE_LOG_BITS +: TILE_LOG_BITS]),
    .xo_valid(xo_valid[5]),
    .xn_data(xn_data[5*TILE_WINDOW_BITS +: TILE_WINDOW_BITS]),
    .xn_valid(xn_valid[5]),
    .bsum_data(bsum_data[5*BSUM_W +: BSUM_W]),
    .bsum_valid(bsum_valid[5]),
    .bias_data(tile_bias[5*BIAS_W +: BIAS_W]),
    .nco_phase(tile_phase[5*NCO_W +: NCO_W]),
    .nco_freq(tile_freq[5*NCO_W +: NCO_W]),
    .fld_data(field_data[5*TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_valid(field_valid[5]),
    .frm_in(framer[5]),
    .frm_out(framer[6])
  );

  kkr_tile u_tile6 (
    .clk(clk),
    .rst_n(tile_reset_n[6]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .adc_data(tile_adc_data[6*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .adc_valid(tile_adc_valid[6]),
    .xo_data(xo_data[6*TILE_LOG_BITS +: TILE_LOG_BITS]),
    .xo_valid(xo_valid[6]),
    .xn_data(xn_data[6*TILE_WINDOW_BITS +: TILE_WINDOW_BITS]),
    .xn_valid(xn_valid[6]),
    .bsum_data(bsum_data[6*BSUM_W +: BSUM_W]),
    .bsum_valid(bsum_valid[6]),
    .bias_data(tile_bias[6*BIAS_W +: BIAS_W]),
    .nco_phase(tile_phase[6*NCO_W +: NCO_W]),
    .nco_freq(tile_freq[6*NCO_W +: NCO_W]),
    .fld_data(field_data[6*TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_valid(field_valid[6]),
    .frm_in(framer[6]),
    .frm_out(framer[7])
  );

  kkr_tile u_tile7 (
    .clk(clk),
    .rst_n(tile_reset_n[7]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .adc_data(tile_adc_data[7*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .adc_valid(tile_adc_valid[7]),
    .xo_data(xo_data[7*TILE_LOG_BITS +: TILE_LOG_BITS]),
    .xo_valid(xo_valid[7]),
    .xn_data(xn_data[7*TILE_WINDOW_BITS +: TILE_WINDOW_BITS]),
    .xn_valid(xn_valid[7]),
    .bsum_data(bsum_data[7*BSUM_W +: BSUM_W]),
    .bsum_valid(bsum_valid[7]),
    .bias_data(tile_bias[7*BIAS_W +: BIAS_W]),
    .nco_phase(tile_phase[7*NCO_W +: NCO_W]),
    .nco_freq(tile_freq[7*NCO_W +: NCO_W]),
    .fld_data(field_data[7*TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_valid(field_valid[7]),
    .frm_in(framer[7]),
    .frm_out(framer[8])
  );

endmodule
