// Shared sizes and constants of the Kramers-Kronig reconstruction lane.
package kkr_pkg;

  // SIZING
  parameter int SAMPLES_PER_TILE = 4;
  parameter int TILES = 8;
  parameter int VECTOR_SAMPLES = TILES * SAMPLES_PER_TILE;
  parameter int FRAME_W = 288;                  // transmit framer pass-through
  parameter int HALF_WINDOW = 15;                 // FIR reach on each side
  parameter int WINDOW_SLOTS = 2 * HALF_WINDOW;   // neighbour values per tile
  parameter int EXCHANGE_DELAY = 4;               // xo to complete window, in cycles

  // NUMBER FORMATS
  parameter int SAMPLE_W = 8;       // U8.0
  parameter int BIAS_W = 12;        // U8.4
  parameter int INTENSITY_W = 12;   // U8.4
  parameter int LOG_W = 12;         // U4.8
  parameter int AMPLITUDE_W = 12;   // U6.6
  parameter int PHASE_W = 16;       // U0.16 turns
  parameter int NCO_W = 24;         // U0.24 turns, S0.24 for the frequency
  parameter int TRIG_W = 13;        // S2.11
  parameter int FIELD_W = 12;       // S7.5
  parameter int BSUM_W = INTENSITY_W + $clog2(SAMPLES_PER_TILE);
  parameter int ACC_W = 20;         // U8.12 bias accumulator

  parameter logic [INTENSITY_W-1:0] INTENSITY_FLOOR = 12'd16;   // 1.0 count
  parameter logic [BIAS_W-1:0] TARGET_MIN = 12'd17;

  // TILE PIPELINE EDGES (sample in x at edge 0)
  parameter int BSUM_EDGE = 2;
  parameter int QUAD_STAGES = 3;
  parameter int XO_EDGE = 6;
  parameter int WINDOW_EDGE = XO_EDGE + EXCHANGE_DELAY;
  parameter int FIR_STAGES = 3;
  parameter int NCO_EDGE = 12;                            // nco_phase, nco_freq at the tile edge
  parameter int THETA_EDGE = WINDOW_EDGE + FIR_STAGES + 1;
  parameter int SINCOS_STAGES = 5;
  parameter int FIELD_STAGES = 2;
  parameter int TILE_LATENCY = THETA_EDGE + SINCOS_STAGES + FIELD_STAGES;
  parameter int BIAS_LOOP_EDGES = 8;

  // SCAN
  parameter int TILE_SCAN_CHAINS = 8;
  parameter int LANE_SCAN_CHAINS = TILE_SCAN_CHAINS + 1;

endpackage
