// Tone removal by subtracting each lane's NCO phase from its FIR phase, modulo one turn.
module kkr_theta
  import kkr_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      scan_en,
  input  logic                                      stage_valid,
  input  logic [SAMPLES_PER_TILE-1:0][PHASE_W-1:0]  phi,
  input  logic [SAMPLES_PER_TILE-1:0][PHASE_W-1:0]  lane_phase,
  output logic [SAMPLES_PER_TILE-1:0][PHASE_W-1:0]  theta
);

  logic theta_clk;

  kkr_clock_gate u_gate (
    .clk(clk),
    .enable(stage_valid),
    .scan_en(scan_en),
    .gated_clk(theta_clk)
  );

  always_ff @(posedge theta_clk) begin
    for (int lane = 0; lane < SAMPLES_PER_TILE; lane++) begin
      theta[lane] <= phi[lane] - lane_phase[lane];
    end
  end

endmodule
