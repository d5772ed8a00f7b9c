// Carrier-tone NCO: phase accumulator, relays and the per-tile base phase under each tile.
module kkr_nco
  import kkr_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset_n,
  input  logic                     centre_valid,   // accepted vector in the input stage's centre register
  input  logic [NCO_W-1:0]         freq,           // frequency shadow
  output logic [TILES*NCO_W-1:0]   tile_phase,
  output logic [TILES*NCO_W-1:0]   tile_freq
);

  localparam int HALF_TILES = TILES / 2;

  // The accumulator holds the phase of the vector that entered the centre register NCO_EDGE - 1
  // edges earlier. That vector reaches x three edges after the centre register, and the reference
  // stage, the relay, the register under the tile and the tile's own register take the last four
  // edges to NCO_EDGE.
  localparam int START_DELAY = NCO_EDGE - 1;

  // START
  logic [START_DELAY-1:0] started;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      started <= '0;
    end else begin
      started <= {started[START_DELAY-2:0], started[0] | centre_valid};
    end
  end

  // ACCUMULATOR
  // The step uses the frequency of the previous cycle, so phase and vector_freq always belong to
  // the same vector.
  logic [NCO_W-1:0] phase;
  logic [NCO_W-1:0] vector_freq;

  always_ff @(posedge clk) begin
    vector_freq <= freq;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      phase <= '0;
    end else if (started[START_DELAY-1]) begin
      phase <= phase + NCO_W'(VECTOR_SAMPLES) * vector_freq;
    end
  end

  // REFERENCE PHASES
  // Each half is referred to its second tile, so that every tile under it is one add of -1, 0, 1
  // or 2 tile steps away. The three-input sums stay here at the centre and the long wires to the
  // tiles carry only two-input adds.
  logic [1:0][NCO_W-1:0] reference_phase;
  logic [NCO_W-1:0] reference_step;
  logic [NCO_W-1:0] reference_freq;

  always_ff @(posedge clk) begin
    reference_phase[0] <= phase + NCO_W'(SAMPLES_PER_TILE) * vector_freq;
    reference_phase[1] <= phase + NCO_W'((HALF_TILES + 1) * SAMPLES_PER_TILE) * vector_freq;
    reference_step <= NCO_W'(SAMPLES_PER_TILE) * vector_freq;
    reference_freq <= vector_freq;
  end

  // RELAY
  logic [1:0][NCO_W-1:0] relay_phase;
  logic [1:0][NCO_W-1:0] relay_step;
  logic [1:0][NCO_W-1:0] relay_freq;

  for (genvar half = 0; half < 2; half++) begin : g_relay
    always_ff @(posedge clk) begin
      relay_phase[half] <= reference_phase[half];
      relay_step[half] <= reference_step;
      relay_freq[half] <= reference_freq;
    end
  end

  // BASE PHASE UNDER EACH TILE
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int HALF = tile / HALF_TILES;
    localparam int STEPS = tile % HALF_TILES - 1;

    logic [NCO_W-1:0] offset;

    if (STEPS < 0) begin : g_before
      assign offset = -relay_step[HALF];
    end else begin : g_after
      assign offset = NCO_W'(STEPS) * relay_step[HALF];
    end

    always_ff @(posedge clk) begin
      tile_phase[tile*NCO_W +: NCO_W] <= relay_phase[HALF] + offset;
      tile_freq[tile*NCO_W +: NCO_W] <= relay_freq[HALF];
    end
  end

endmodule
