// Chain of gated registers that delays a bus by a fixed number of stages.
module kkr_delay_line #(
  parameter int WIDTH = 12,
  parameter int STAGES = 1
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [STAGES-1:0] stage_valid,   // valid arriving at each register stage
  input  logic [WIDTH-1:0]  data_in,
  output logic [WIDTH-1:0]  data_out
);

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic stage_clk;
    logic [WIDTH-1:0] data_q;

    kkr_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk)
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        data_q <= data_in;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        data_q <= g_stage[stage-1].data_q;
      end
    end
  end

  assign data_out = g_stage[STAGES-1].data_q;

endmodule
