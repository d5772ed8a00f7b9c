// Valid bits of the tile pipeline, reset from the registered tile reset.
module kkr_valid_pipeline
  import kkr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  adc_valid,
  input  logic                  xn_valid,
  output logic [TILE_LATENCY:0] stage_valid   // valid of the register loaded at each edge
);

  // TILE RESET
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // OWN VECTOR UP TO THE WINDOW
  logic [WINDOW_EDGE:0] own_valid;
  logic xn_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      own_valid <= '0;
      xn_valid_q <= 1'b0;
    end else begin
      own_valid <= {own_valid[WINDOW_EDGE-1:0], adc_valid};
      xn_valid_q <= xn_valid;
    end
  end

  // WINDOW TO FIELD
  logic [TILE_LATENCY:WINDOW_EDGE+1] window_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      window_valid <= '0;
    end else begin
      window_valid <= {window_valid[TILE_LATENCY-1:WINDOW_EDGE+1], stage_valid[WINDOW_EDGE]};
    end
  end

  assign stage_valid[WINDOW_EDGE-1:0] = own_valid[WINDOW_EDGE-1:0];
  assign stage_valid[WINDOW_EDGE] = own_valid[WINDOW_EDGE] & xn_valid_q;
  assign stage_valid[TILE_LATENCY:WINDOW_EDGE+1] = window_valid;

endmodule
