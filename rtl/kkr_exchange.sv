// Log-value exchange that gathers each tile's 30 neighbour slots from the other tiles.
module kkr_exchange
  import kkr_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic [TILES*SAMPLES_PER_TILE*LOG_W-1:0]       xo_data,    // sample n at [n*LOG_W +: LOG_W]
  input  logic [TILES-1:0]                              xo_valid,
  output logic [TILES*WINDOW_SLOTS*LOG_W-1:0]           xn_data,    // tile t slot j at [(WINDOW_SLOTS*t+j)*LOG_W +: LOG_W]
  output logic [TILES-1:0]                              xn_valid
);

  localparam int S = SAMPLES_PER_TILE;
  localparam int N = VECTOR_SAMPLES;
  localparam int PREVIOUS_FIRST = N - HALF_WINDOW;   // first sample kept two vectors old

  // Copy that a slot reads, named by the vector it holds relative to the window's vector.
  localparam int NEXT = 0;
  localparam int SAME = 1;
  localparam int PREVIOUS = 2;
  localparam int COPIES = 3;

  localparam int EAST = 0;
  localparam int WEST = 1;

  // SLOT RULE
  function automatic int slot_sample(int tile, int slot);
    if (slot < HALF_WINDOW) return S * tile - HALF_WINDOW + slot;
    return S * tile + S + slot - HALF_WINDOW;
  endfunction

  function automatic int slot_copy(int tile, int slot);
    int sample;
    sample = slot_sample(tile, slot);
    if (sample >= N) return NEXT;
    if (sample < 0) return PREVIOUS;
    return SAME;
  endfunction

  function automatic int slot_index(int tile, int slot);
    int sample;
    sample = slot_sample(tile, slot);
    if (sample >= N) return sample - N;
    if (sample < 0) return sample + N;
    return sample;
  endfunction

  function automatic int slot_source(int tile, int slot);
    return slot_index(tile, slot) / S;
  endfunction

  function automatic int slot_lane(int tile, int slot);
    return slot_index(tile, slot) % S;
  endfunction

  function automatic int slot_direction(int tile, int slot);
    return (tile > slot_source(tile, slot)) ? EAST : WEST;
  endfunction

  // A relay exists for every copy, sample and direction that some slot reads.
  function automatic bit relay_used(int copy, int sample, int direction);
    bit used;
    used = 1'b0;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
        if (slot_copy(tile, slot) == copy && slot_index(tile, slot) == sample && slot_direction(tile, slot) == direction) begin
          used = 1'b1;
        end
      end
    end
    return used;
  endfunction

  function automatic bit group_used(int copy, int source, int direction);
    bit used;
    used = 1'b0;
    for (int lane = 0; lane < S; lane++) begin
      if (relay_used(copy, S * source + lane, direction)) used = 1'b1;
    end
    return used;
  endfunction

  // Source tiles whose copy a destination tile reads.
  function automatic logic [TILES-1:0] source_mask(int tile, int copy);
    logic [TILES-1:0] mask;
    mask = '0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      if (slot_copy(tile, slot) == copy) mask[slot_source(tile, slot)] = 1'b1;
    end
    return mask;
  endfunction

  // SOURCE STAGE
  // Each tile's values land in the band under it, with the copies one and two vectors old.
  logic [TILES-1:0] current_valid;
  logic [TILES-1:0] one_old_valid;
  logic [TILES-1:0] two_old_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= '0;
      one_old_valid <= '0;
    end else begin
      current_valid <= xo_valid;
      one_old_valid <= current_valid;
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_source
    logic current_clk;
    logic one_old_clk;

    kkr_clock_gate u_current_gate (
      .clk(clk),
      .enable(xo_valid[tile]),
      .scan_en(scan_en),
      .gated_clk(current_clk)
    );

    kkr_clock_gate u_one_old_gate (
      .clk(clk),
      .enable(current_valid[tile]),
      .scan_en(scan_en),
      .gated_clk(one_old_clk)
    );

    for (genvar lane = 0; lane < S; lane++) begin : g_lane
      logic [LOG_W-1:0] current_q;
      logic [LOG_W-1:0] one_old_q;

      always_ff @(posedge current_clk) begin
        current_q <= xo_data[(S*tile+lane)*LOG_W +: LOG_W];
      end

      always_ff @(posedge one_old_clk) begin
        one_old_q <= current_q;
      end
    end

    // Only the last HALF_WINDOW samples of a vector are read two vectors old.
    if (S * tile + S > PREVIOUS_FIRST) begin : g_two_old
      logic two_old_clk;
      logic valid_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= one_old_valid[tile];
        end
      end

      kkr_clock_gate u_two_old_gate (
        .clk(clk),
        .enable(one_old_valid[tile]),
        .scan_en(scan_en),
        .gated_clk(two_old_clk)
      );

      for (genvar lane = 0; lane < S; lane++) begin : g_lane
        if (S * tile + lane >= PREVIOUS_FIRST) begin : g_kept
          logic [LOG_W-1:0] two_old_q;

          always_ff @(posedge two_old_clk) begin
            two_old_q <= g_source[tile].g_lane[lane].one_old_q;
          end
        end
      end

      assign two_old_valid[tile] = valid_q;
    end else begin : g_no_two_old
      // no window mask selects this bit
      assign two_old_valid[tile] = 1'b1;
    end
  end

  // RELAY STAGE
  // One register per copy, sample and direction drives every destination slot that reads it.
  // Relays of one source tile, copy and direction share a clock gate.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    for (genvar source = 0; source < TILES; source++) begin : g_source_tile
      for (genvar direction = 0; direction < 2; direction++) begin : g_direction
        if (group_used(copy, source, direction)) begin : g_group
          logic relay_clk;
          logic relay_enable;

          if (copy == NEXT) begin : g_next_enable
            assign relay_enable = current_valid[source];
          end else if (copy == SAME) begin : g_same_enable
            assign relay_enable = one_old_valid[source];
          end else begin : g_previous_enable
            assign relay_enable = two_old_valid[source];
          end

          kkr_clock_gate u_gate (
            .clk(clk),
            .enable(relay_enable),
            .scan_en(scan_en),
            .gated_clk(relay_clk)
          );

          for (genvar lane = 0; lane < S; lane++) begin : g_lane
            if (relay_used(copy, S * source + lane, direction)) begin : g_relay
              logic [LOG_W-1:0] value;

              if (copy == NEXT) begin : g_next
                always_ff @(posedge relay_clk) begin
                  value <= g_source[source].g_lane[lane].current_q;
                end
              end else if (copy == SAME) begin : g_same
                always_ff @(posedge relay_clk) begin
                  value <= g_source[source].g_lane[lane].one_old_q;
                end
              end else begin : g_previous
                always_ff @(posedge relay_clk) begin
                  value <= g_source[source].g_two_old.g_lane[lane].g_kept.two_old_q;
                end
              end
            end
          end
        end
      end
    end
  end

  // WINDOW SLOTS
  for (genvar tile = 0; tile < TILES; tile++) begin : g_destination
    for (genvar slot = 0; slot < WINDOW_SLOTS; slot++) begin : g_slot
      assign xn_data[(WINDOW_SLOTS*tile+slot)*LOG_W +: LOG_W] =
        g_copy[slot_copy(tile, slot)].g_source_tile[slot_source(tile, slot)].g_direction[slot_direction(tile, slot)].g_group.g_lane[slot_lane(tile, slot)].g_relay.value;
    end
  end

  // WINDOW VALID
  // A window is valid when every source copy that its slots read was loaded from a valid vector.
  // This AND is the only logic on a transport edge. Its inputs come from tiles up to seven apart,
  // so the valid register must be placed near the middle of its sources.
  logic [TILES-1:0] window_valid;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_window_valid
    localparam logic [TILES-1:0] NEXT_SOURCES = source_mask(tile, NEXT);
    localparam logic [TILES-1:0] SAME_SOURCES = source_mask(tile, SAME);
    localparam logic [TILES-1:0] PREVIOUS_SOURCES = source_mask(tile, PREVIOUS);

    assign window_valid[tile] = &(current_valid | ~NEXT_SOURCES) & &(one_old_valid | ~SAME_SOURCES) & &(two_old_valid | ~PREVIOUS_SOURCES);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xn_valid <= '0;
    end else begin
      xn_valid <= window_valid;
    end
  end

endmodule
