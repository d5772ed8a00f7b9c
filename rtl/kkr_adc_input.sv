// ADC input stage: sample registers under each tile and the accepted valid fanned out from the centre.
module kkr_adc_input
  import kkr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 core_reset_n,
  input  logic [1:0]                           half_reset_n,
  input  logic [TILES-1:0]                     tile_reset_n,
  input  logic                                 core_ready,      // configuration loaded
  input  logic [VECTOR_SAMPLES*SAMPLE_W-1:0]   adc_data,
  input  logic                                 adc_valid,
  output logic                                 centre_valid,    // accepted vector, to the NCO
  output logic [VECTOR_SAMPLES*SAMPLE_W-1:0]   tile_data,
  output logic [TILES-1:0]                     tile_valid
);

  localparam int HALF_TILES = TILES / 2;
  localparam int TILE_BITS = SAMPLES_PER_TILE * SAMPLE_W;

  // ACCEPT GATE
  // Vectors are dropped until the reload has landed. The reload loads the accumulator on the same
  // edge as core_ready, and its bias is in every tile's bias register three edges later, one edge
  // before the first accepted vector reaches x. The NCO stage runs later still.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= adc_valid & core_ready;
    end
  end

  // VALID RELAY AND TILE VALID
  logic [1:0] relay_valid;

  for (genvar half = 0; half < 2; half++) begin : g_relay
    always_ff @(posedge clk) begin
      if (!half_reset_n[half]) begin
        relay_valid[half] <= 1'b0;
      end else begin
        relay_valid[half] <= centre_valid;
      end
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!tile_reset_n[tile]) begin
        tile_valid[tile] <= 1'b0;
      end else begin
        tile_valid[tile] <= relay_valid[tile / HALF_TILES];
      end
    end
  end

  // SAMPLE REGISTERS
  // The first two stages load every cycle. Their valid is still at the centre or on its way out,
  // half a row away, so it cannot gate them in time.
  logic [VECTOR_SAMPLES*SAMPLE_W-1:0] port_data;
  logic [VECTOR_SAMPLES*SAMPLE_W-1:0] middle_data;

  always_ff @(posedge clk) begin
    port_data <= adc_data;
    middle_data <= port_data;
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_sample
    logic tile_clk;
    logic [TILE_BITS-1:0] sample;

    kkr_clock_gate u_gate (
      .clk(clk),
      .enable(relay_valid[tile / HALF_TILES]),
      .scan_en(scan_en),
      .gated_clk(tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      sample <= middle_data[tile*TILE_BITS +: TILE_BITS];
    end

    assign tile_data[tile*TILE_BITS +: TILE_BITS] = sample;
  end

endmodule
