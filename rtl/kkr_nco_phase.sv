// NCO base phase and frequency registers and the phase of each lane.
module kkr_nco_phase
  import kkr_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      scan_en,
  input  logic [1:0]                                stage_valid,   // arriving at the edge registers and the lane phases
  input  logic [NCO_W-1:0]                          nco_phase,
  input  logic [NCO_W-1:0]                          nco_freq,
  output logic [SAMPLES_PER_TILE-1:0][PHASE_W-1:0]  lane_phase     // top bits of base + i*f
);

  // CLOCK GATES
  logic [1:0] stage_clk;

  for (genvar stage = 0; stage < 2; stage++) begin : g_gate
    kkr_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // EDGE REGISTERS
  logic [NCO_W-1:0] base;
  logic [NCO_W-1:0] frequency;

  always_ff @(posedge stage_clk[0]) begin
    base <= nco_phase;
    frequency <= nco_freq;
  end

  // LANE PHASES
  logic [SAMPLES_PER_TILE-1:0][NCO_W-1:0] phase_sum;

  for (genvar lane = 0; lane < SAMPLES_PER_TILE; lane++) begin : g_lane
    assign phase_sum[lane] = base + NCO_W'(lane) * frequency;

    always_ff @(posedge stage_clk[1]) begin
      lane_phase[lane] <= phase_sum[lane][NCO_W-1 -: PHASE_W];
    end
  end

endmodule
