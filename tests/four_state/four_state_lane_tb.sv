`timescale 1ps/1ps

module four_state_lane_tb;

  localparam int CLK_PS = 941;
  localparam int PCLK_PS = 10000;
  localparam int RESET_PCLK = 10;       // both resets low for this many pclk cycles
  localparam int CHECK_FROM_PS = 6 * PCLK_PS;
  localparam int STREAM_CYCLES = 80;

  logic clk = 1'b1;
  logic pclk = 1'b1;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [255:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic [287:0] frm_in = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [383:0] fld_data;
  wire fld_valid;
  wire [287:0] frm_out;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [8:0] scan_out;

  kkr_lane dut (
    .clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn), .scan_en(1'b0), .scan_in(9'h0), .scan_out(scan_out),
    .adc_data(adc_data), .adc_valid(adc_valid), .fld_data(fld_data), .fld_valid(fld_valid),
    .frm_in(frm_in), .frm_out(frm_out),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  always #(CLK_PS / 2) clk = ~clk;
  always #(PCLK_PS / 2) pclk = ~pclk;

  // X MONITORS
  int checks [string];
  int unknown [string];

  function automatic void watch(string name, logic [63:0] value, int width);
    logic [63:0] mask = (64'h1 << width) - 1;
    checks[name]++;
    if ($isunknown(value & mask)) begin
      unknown[name]++;
      if (unknown[name] <= 3) $display("UNKNOWN %s = %b at %0t ps", name, value[31:0], $time);
    end
  endfunction

  always @(negedge clk) if ($time >= CHECK_FROM_PS) begin
    watch("fld_valid", fld_valid, 1);
    for (int chain = 0; chain < 8; chain++) watch($sformatf("scan_out[%0d]", chain), scan_out[chain], 1);
  end

  always @(negedge pclk) if ($time >= CHECK_FROM_PS) begin
    watch("apb_pready", apb_pready, 1);
    watch("apb_pslverr", apb_pslverr, 1);
    watch("apb_prdata", apb_prdata, 32);
    watch("scan_out[8]", scan_out[8], 1);
  end

  int valid_outputs = 0;
  always @(negedge clk) if (fld_valid === 1'b1) valid_outputs++;

  // APB
  task automatic read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int wait_state = 0; wait_state < 64; wait_state++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    bit ready;
    int failed;

    failed = 0;
    ready = 0;

    // RESET
    repeat (RESET_PCLK) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;

    read(12'h000, data);
    $display("ID %h", data);
    for (int poll = 0; poll < 40 && !ready; poll++) begin
      read(12'h018, data);
      ready = data === 32'h1;
    end

    // SAMPLES
    // A known ramp with every vector valid, so that the field path fills and fld_valid rises.
    for (int cycle = 0; cycle < STREAM_CYCLES; cycle++) begin
      @(negedge clk);
      adc_valid = 1'b1;
      for (int sample = 0; sample < 32; sample++) adc_data[8 * sample +: 8] = 8'(100 + 3 * sample + cycle);
      frm_in = {9{32'(cycle)}};
    end
    @(negedge clk);
    adc_valid = 1'b0;
    repeat (40) @(negedge clk);
    read(12'h014, data);

    // RESULTS
    foreach (checks[name]) begin
      $display("SIGNAL %s checks %0d unknown %0d", name, checks[name], unknown.exists(name) ? unknown[name] : 0);
      if (unknown.exists(name)) failed++;
    end
    if (!ready) begin
      $display("NOT REACHED: STATUS never read CORE_READY");
      failed++;
    end
    if (!valid_outputs) begin
      $display("NOT REACHED: fld_valid never rose");
      failed++;
    end
    $display("valid outputs %0d", valid_outputs);
    if (failed) begin
      $display("FOUR STATE FAIL");
      $error("%0d findings", failed);
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
