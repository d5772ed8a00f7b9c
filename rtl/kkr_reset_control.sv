// Synchronized, stretched and registered resets of the core and APB domains.
module kkr_reset_control
  import kkr_pkg::*;
(
  input  logic             clk,
  input  logic             pclk,
  input  logic             rst_n,
  input  logic             presetn,
  output logic             core_reset_n,        // centre units
  output logic             exchange_reset_n,
  output logic             decimator_reset_n,
  output logic [1:0]       half_reset_n,        // quarter-point relays, west and east
  output logic [TILES-1:0] tile_reset_n,        // under each tile, also the tile's rst_n
  output logic             apb_reset_n
);

  localparam int CORE_STRETCH = 32;
  localparam int APB_STRETCH = 4;
  localparam int CORE_COUNT_W = $clog2(CORE_STRETCH);
  localparam int APB_COUNT_W = $clog2(APB_STRETCH);
  localparam int HALF_TILES = TILES / 2;

  // CORE SYNCHRONIZER AND STRETCH
  logic core_sync_n;
  logic [CORE_COUNT_W-1:0] core_count;
  logic core_hold_n;

  kkr_sync u_core_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(core_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      core_count <= '0;
      core_hold_n <= 1'b0;
    end else if (core_count == CORE_COUNT_W'(CORE_STRETCH - 1)) begin
      core_hold_n <= 1'b1;
    end else begin
      core_count <= core_count + 1'b1;
    end
  end

  // CORE FAN-OUT
  // The copies carry equal values on purpose. Each is placed near its own loads, and the tiles'
  // copies go through a quarter-point relay because half the row is a full cycle of wire.
  always_ff @(posedge clk) begin
    core_reset_n <= core_hold_n;
    exchange_reset_n <= core_hold_n;
    decimator_reset_n <= core_hold_n;
    half_reset_n <= {2{core_hold_n}};
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    always_ff @(posedge clk) begin
      tile_reset_n[tile] <= half_reset_n[tile / HALF_TILES];
    end
  end

  // APB SYNCHRONIZER AND STRETCH
  logic apb_sync_n;
  logic [APB_COUNT_W-1:0] apb_count;
  logic apb_hold_n;

  kkr_sync u_apb_sync (
    .clk(pclk),
    .async_in(presetn),
    .sync_out(apb_sync_n)
  );

  always_ff @(posedge pclk) begin
    if (!apb_sync_n) begin
      apb_count <= '0;
      apb_hold_n <= 1'b0;
    end else if (apb_count == APB_COUNT_W'(APB_STRETCH - 1)) begin
      apb_hold_n <= 1'b1;
    end else begin
      apb_count <= apb_count + 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    apb_reset_n <= apb_hold_n;
  end

endmodule
