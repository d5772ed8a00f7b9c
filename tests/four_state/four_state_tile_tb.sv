`timescale 1ps/1ps

module four_state_tile_tb;

  localparam int CLK_PS = 941;
  localparam int RESET_CYCLES = 12;
  localparam int CHECK_FROM_CYCLE = 6;   // the tile registers rst_n at its edge
  localparam int STREAM_CYCLES = 60;

  logic clk = 1'b1;
  logic rst_n = 1'b0;
  logic [31:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic [359:0] xn_data = '0;
  logic xn_valid = 1'b0;
  logic [11:0] bias_data = 12'h100;      // 16.0 counts
  logic [23:0] nco_phase = '0;
  logic [23:0] nco_freq = 24'h012345;
  logic [287:0] frm_in = '0;
  wire [47:0] xo_data;
  wire xo_valid;
  wire [13:0] bsum_data;
  wire bsum_valid;
  wire [95:0] fld_data;
  wire fld_valid;
  wire [287:0] frm_out;
  wire [7:0] scan_out;

  kkr_tile dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in(8'h0), .scan_out(scan_out),
    .adc_data(adc_data), .adc_valid(adc_valid), .xo_data(xo_data), .xo_valid(xo_valid),
    .xn_data(xn_data), .xn_valid(xn_valid), .bsum_data(bsum_data), .bsum_valid(bsum_valid),
    .bias_data(bias_data), .nco_phase(nco_phase), .nco_freq(nco_freq),
    .fld_data(fld_data), .fld_valid(fld_valid), .frm_in(frm_in), .frm_out(frm_out)
  );

  always #(CLK_PS / 2) clk = ~clk;

  // X MONITORS
  int checks [string];
  int unknown [string];
  int cycle = 0;

  function automatic void watch(string name, logic [63:0] value, int width);
    logic [63:0] mask = (64'h1 << width) - 1;
    checks[name]++;
    if ($isunknown(value & mask)) begin
      unknown[name]++;
      if (unknown[name] <= 3) $display("UNKNOWN %s = %b in cycle %0d", name, value[31:0], cycle);
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (cycle >= CHECK_FROM_CYCLE) begin
      watch("xo_valid", xo_valid, 1);
      watch("bsum_valid", bsum_valid, 1);
      watch("fld_valid", fld_valid, 1);
      if (bsum_valid === 1'b1) watch("bsum_data", bsum_data, 14);
    end
  end

  initial begin
    int failed;

    failed = 0;

    // RESET
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // SAMPLES
    // Known samples, window values and phase in every cycle, all valid.
    for (int step = 0; step < STREAM_CYCLES; step++) begin
      adc_valid = 1'b1;
      xn_valid = 1'b1;
      for (int sample = 0; sample < 4; sample++) adc_data[8 * sample +: 8] = 8'(40 + 7 * sample + step);
      for (int slot = 0; slot < 30; slot++) xn_data[12 * slot +: 12] = 12'h500 + 12'(slot * 9 + step);
      nco_phase = 24'(step * 24'h048d15);
      frm_in = {9{32'(step)}};
      @(negedge clk);
    end
    adc_valid = 1'b0;
    xn_valid = 1'b0;
    repeat (30) @(negedge clk);

    // RESULTS
    foreach (checks[name]) begin
      $display("SIGNAL %s checks %0d unknown %0d", name, checks[name], unknown.exists(name) ? unknown[name] : 0);
      if (unknown.exists(name)) failed++;
    end
    if (!checks.exists("bsum_data")) begin
      $display("NOT REACHED: bsum_valid never rose");
      failed++;
    end
    if (failed) begin
      $display("FOUR STATE FAIL");
      $error("%0d findings", failed);
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
