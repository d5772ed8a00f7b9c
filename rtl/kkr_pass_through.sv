// Framer pass-through of two plain register columns across the tile.
module kkr_pass_through #(
  parameter int WIDTH = 288
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] frm_in,
  output logic [WIDTH-1:0] frm_out
);

  // Kept as two named registers so that placement can find the west and east columns.
  logic [WIDTH-1:0] frm_stage_west;
  logic [WIDTH-1:0] frm_stage_east;

  always_ff @(posedge clk) begin
    frm_stage_west <= frm_in;
    frm_stage_east <= frm_stage_west;
  end

  assign frm_out = frm_stage_east;

endmodule
