// Half-band 2:1 decimator of the tiles' field samples, with a one-vector history.
module kkr_decimator
  import kkr_pkg::*;
  import kkr_tables_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [TILES*SAMPLES_PER_TILE*2*FIELD_W-1:0] field_data,   // sample n: I at [2*FIELD_W*n +: FIELD_W], Q above
  input  logic [TILES-1:0]                          field_valid,
  output logic [4*SAMPLES_PER_TILE*2*FIELD_W-1:0]   fld_data,     // output m: I at [2*FIELD_W*m +: FIELD_W], Q above
  output logic                                      fld_valid
);

  localparam int S = SAMPLES_PER_TILE;
  localparam int N = VECTOR_SAMPLES;
  localparam int OUTPUTS = N / 2;
  localparam int REACH = HB_TAPS / 2;
  localparam int PAIRS = (HB_TAPS + 1) / 4;
  localparam int SAMPLE_BITS = 2 * FIELD_W;
  localparam int DECIMATOR_STAGES = 3;   // pre-add, sum, output

  // TAP POSITIONS
  // Output m is centred on sample 2m-4, so no tap reaches further back than the previous vector.
  function automatic int centre_sample(int output_index);
    return 2 * output_index - 4;
  endfunction

  function automatic bit sample_read(int sample);
    bit read;
    read = 1'b0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (sample == centre_sample(output_index)) read = 1'b1;
      for (int lag = 1; lag <= REACH; lag += 2) begin
        if (sample == centre_sample(output_index) - lag || sample == centre_sample(output_index) + lag) read = 1'b1;
      end
    end
    return read;
  endfunction

  function automatic bit history_read(int sample);
    return sample_read(sample - N);
  endfunction

  function automatic bit tile_history(int tile);
    bit kept;
    kept = 1'b0;
    for (int lane = 0; lane < S; lane++) begin
      if (history_read(S * tile + lane)) kept = 1'b1;
    end
    return kept;
  endfunction

  function automatic logic [TILES-1:0] current_tiles(int output_index);
    logic [TILES-1:0] mask;
    mask = '0;
    for (int offset = -REACH; offset <= REACH; offset++) begin
      if (centre_sample(output_index) + offset >= 0 && (offset == 0 || offset % 2 != 0)) begin
        mask[(centre_sample(output_index) + offset) / S] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic bit reads_history(int output_index);
    return centre_sample(output_index) - REACH < 0;
  endfunction

  // VALID
  // The AND of all tiles spans the row, so these registers must be placed near its middle.
  logic previous_valid;   // every tile valid for the vector before
  logic [DECIMATOR_STAGES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      previous_valid <= &field_valid;
      stage_valid <= {stage_valid[DECIMATOR_STAGES-2:0], &field_valid & previous_valid};
    end
  end

  assign fld_valid = stage_valid[DECIMATOR_STAGES-1];

  // HISTORY
  // Only the samples of the previous vector that the first outputs reach are kept.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_history
    if (tile_history(tile)) begin : g_tile
      logic history_clk;

      kkr_clock_gate u_gate (
        .clk(clk),
        .enable(field_valid[tile]),
        .scan_en(scan_en),
        .gated_clk(history_clk)
      );

      for (genvar lane = 0; lane < S; lane++) begin : g_lane
        if (history_read(S * tile + lane)) begin : g_kept
          logic [SAMPLE_BITS-1:0] value;

          always_ff @(posedge history_clk) begin
            value <= field_data[(S*tile+lane)*SAMPLE_BITS +: SAMPLE_BITS];
          end
        end
      end
    end
  end

  // OUTPUTS
  // Output m is placed above the tile that produced its centre sample. The first two outputs sit at
  // the east end but also read samples 1 and 3 from tile 0, so their pre-add registers must be
  // placed near the middle of the row.
  for (genvar output_index = 0; output_index < OUTPUTS; output_index++) begin : g_output
    localparam int CENTRE = centre_sample(output_index);
    localparam logic [TILES-1:0] CURRENT_TILES = current_tiles(output_index);

    logic [SAMPLE_BITS-1:0] centre;
    logic [PAIRS-1:0][SAMPLE_BITS-1:0] early;
    logic [PAIRS-1:0][SAMPLE_BITS-1:0] late;
    logic preadd_valid;

    if (CENTRE >= 0) begin : g_centre_current
      assign centre = field_data[CENTRE*SAMPLE_BITS +: SAMPLE_BITS];
    end else begin : g_centre_history
      assign centre = g_history[(CENTRE+N)/S].g_tile.g_lane[(CENTRE+N)%S].g_kept.value;
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      localparam int EARLY = CENTRE - (2 * pair + 1);
      localparam int LATE = CENTRE + (2 * pair + 1);

      if (EARLY >= 0) begin : g_early_current
        assign early[pair] = field_data[EARLY*SAMPLE_BITS +: SAMPLE_BITS];
      end else begin : g_early_history
        assign early[pair] = g_history[(EARLY+N)/S].g_tile.g_lane[(EARLY+N)%S].g_kept.value;
      end

      if (LATE >= 0) begin : g_late_current
        assign late[pair] = field_data[LATE*SAMPLE_BITS +: SAMPLE_BITS];
      end else begin : g_late_history
        assign late[pair] = g_history[(LATE+N)/S].g_tile.g_lane[(LATE+N)%S].g_kept.value;
      end
    end

    // The pre-add clock gate is enabled by the valids of the tiles that this output reads. The
    // row-wide AND would cross the row twice in one cycle.
    if (reads_history(output_index)) begin : g_with_history
      assign preadd_valid = &(field_valid | ~CURRENT_TILES) & previous_valid;
    end else begin : g_current_only
      assign preadd_valid = &(field_valid | ~CURRENT_TILES);
    end

    kkr_halfband u_halfband (
      .clk(clk),
      .scan_en(scan_en),
      .stage_valid({stage_valid[DECIMATOR_STAGES-2:0], preadd_valid}),
      .centre(centre),
      .early(early),
      .late(late),
      .result(fld_data[output_index*SAMPLE_BITS +: SAMPLE_BITS])
    );
  end

endmodule
