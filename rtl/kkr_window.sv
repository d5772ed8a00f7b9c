// Neighbour register and the 31-value FIR window of every lane.
module kkr_window
  import kkr_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                scan_en,
  input  logic                                                xn_valid,
  input  logic [WINDOW_SLOTS*LOG_W-1:0]                       xn_data,
  input  logic [SAMPLES_PER_TILE*LOG_W-1:0]                   own_data,   // delayed to the window edge
  output logic [SAMPLES_PER_TILE-1:0][(WINDOW_SLOTS+1)*LOG_W-1:0] window   // index 0 is sample n-15
);

  localparam int SPAN = WINDOW_SLOTS + SAMPLES_PER_TILE;

  // NEIGHBOUR REGISTER
  logic xn_clk;
  logic [WINDOW_SLOTS*LOG_W-1:0] xn_q;

  kkr_clock_gate u_gate (
    .clk(clk),
    .enable(xn_valid),
    .scan_en(scan_en),
    .gated_clk(xn_clk)
  );

  always_ff @(posedge xn_clk) begin
    xn_q <= xn_data;
  end

  // WINDOWS
  // The span runs from sample S*t-15 to S*t+S+14, and lane i takes values i to i+30 of it.
  logic [SPAN*LOG_W-1:0] span;

  assign span = {xn_q[WINDOW_SLOTS*LOG_W-1:HALF_WINDOW*LOG_W], own_data, xn_q[HALF_WINDOW*LOG_W-1:0]};

  for (genvar lane = 0; lane < SAMPLES_PER_TILE; lane++) begin : g_lane
    assign window[lane] = span[lane*LOG_W +: (WINDOW_SLOTS+1)*LOG_W];
  end

endmodule
