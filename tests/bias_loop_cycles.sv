`timescale 1ns/1ps

module bias_loop_cycles;
  import kkr_pkg::*;

  localparam int N = VECTOR_SAMPLES;
  localparam real PERIOD_NS = 0.941;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [N*SAMPLE_W-1:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic [287:0] frm_out;
  logic [4*SAMPLES_PER_TILE*2*FIELD_W-1:0] fld_data;
  logic fld_valid;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  kkr_lane dut (
    .clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn), .scan_en(1'b0), .scan_in('0),
    .scan_out(scan_out), .adc_data(adc_data), .adc_valid(adc_valid), .fld_data(fld_data),
    .fld_valid(fld_valid), .frm_in('0), .frm_out(frm_out), .apb_psel(1'b0), .apb_penable(1'b0),
    .apb_pwrite(1'b0), .apb_paddr('0), .apb_pwdata('0), .apb_prdata(prdata), .apb_pready(pready),
    .apb_pslverr(pslverr)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #5.0 pclk = ~pclk;

  // PROBES
  // The tile's input register and the bias register that its intensity stage uses.
  logic [TILES-1:0][SAMPLES_PER_TILE*SAMPLE_W-1:0] x_reg;
  logic [TILES-1:0][BIAS_W-1:0] bias_reg;

  assign x_reg[0] = dut.u_tile0.u_intensity.sample;
  assign x_reg[1] = dut.u_tile1.u_intensity.sample;
  assign x_reg[2] = dut.u_tile2.u_intensity.sample;
  assign x_reg[3] = dut.u_tile3.u_intensity.sample;
  assign x_reg[4] = dut.u_tile4.u_intensity.sample;
  assign x_reg[5] = dut.u_tile5.u_intensity.sample;
  assign x_reg[6] = dut.u_tile6.u_intensity.sample;
  assign x_reg[7] = dut.u_tile7.u_intensity.sample;
  assign bias_reg[0] = dut.u_tile0.u_intensity.bias;
  assign bias_reg[1] = dut.u_tile1.u_intensity.bias;
  assign bias_reg[2] = dut.u_tile2.u_intensity.bias;
  assign bias_reg[3] = dut.u_tile3.u_intensity.bias;
  assign bias_reg[4] = dut.u_tile4.u_intensity.bias;
  assign bias_reg[5] = dut.u_tile5.u_intensity.bias;
  assign bias_reg[6] = dut.u_tile6.u_intensity.bias;
  assign bias_reg[7] = dut.u_tile7.u_intensity.bias;

  int edge_count = 0;
  always @(posedge clk) edge_count++;

  int bound;
  int x_edge [TILES];
  int bias_edge [TILES];
  logic [BIAS_W-1:0] bias_before [TILES];
  logic [BIAS_W-1:0] bias_after [TILES];

  // STEP
  // After reset the loop runs with its defaults from a bias of 0. The lane sees zeros,
  // which keep the accumulator at 0, and then one vector at full scale: its error moves
  // the bias, and the edges are counted from the vector's x register to each tile's
  // bias register.
  initial begin
    int worst;
    int failures;
    int cycles;
    if (!$value$plusargs("bound=%d", bound)) bound = 9;
    repeat (8) @(negedge clk);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait (dut.core_ready === 1'b1);
    repeat (20) @(negedge clk);

    adc_valid = 1'b1;
    repeat (20) @(negedge clk);
    for (int tile = 0; tile < TILES; tile++) begin
      bias_before[tile] = bias_reg[tile];
      x_edge[tile] = -1;
      bias_edge[tile] = -1;
    end
    adc_data = '1;
    @(negedge clk);
    adc_data = '0;

    for (int cycle = 0; cycle < 40; cycle++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (x_edge[tile] < 0 && x_reg[tile] == '1) x_edge[tile] = edge_count;
        if (bias_edge[tile] < 0 && bias_reg[tile] != bias_before[tile]) begin
          bias_edge[tile] = edge_count;
          bias_after[tile] = bias_reg[tile];
        end
      end
      @(negedge clk);
    end

    worst = 0;
    failures = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      cycles = bias_edge[tile] - x_edge[tile];
      $display("tile %0d: x loaded at edge %0d, bias %03h -> %03h at edge %0d, %0d cycles", tile,
               x_edge[tile], bias_before[tile], bias_after[tile], bias_edge[tile], cycles);
      if (x_edge[tile] < 0 || bias_edge[tile] < 0) failures++;
      if (cycles > worst) worst = cycles;
      if (bias_edge[tile] != bias_edge[0]) begin
        $display("tile %0d takes the bias on another edge than tile 0", tile);
        failures++;
      end
    end
    $display("bias loop: %0d cycles from x to the bias in every tile, bound %0d", worst, bound);
    if (failures > 0 || worst > bound) begin
      $display("BIAS LOOP FAIL");
      $fatal(1, "bias loop latency check failed");
    end
    $display("BIAS LOOP PASS");
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "bias loop check timed out");
  end

endmodule
