`timescale 1ns/1ps

module exchange_latency;
  import kkr_pkg::*;

  localparam int S = SAMPLES_PER_TILE;
  localparam int N = VECTOR_SAMPLES;
  localparam int SLOTS = WINDOW_SLOTS;
  localparam real PERIOD_NS = 0.941;
  localparam int SPACING = 12;             // vectors between impulses

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [N*SAMPLE_W-1:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic [287:0] frm_out;
  logic [4*S*2*FIELD_W-1:0] fld_data;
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
  // xo registers of all tiles as the top sees them, and the xn register of each tile.
  logic [N*LOG_W-1:0] xo;
  logic [TILES-1:0][SLOTS*LOG_W-1:0] xn;

  assign xo = dut.xo_data;
  assign xn[0] = dut.u_tile0.u_window.xn_q;
  assign xn[1] = dut.u_tile1.u_window.xn_q;
  assign xn[2] = dut.u_tile2.u_window.xn_q;
  assign xn[3] = dut.u_tile3.u_window.xn_q;
  assign xn[4] = dut.u_tile4.u_window.xn_q;
  assign xn[5] = dut.u_tile5.u_window.xn_q;
  assign xn[6] = dut.u_tile6.u_window.xn_q;
  assign xn[7] = dut.u_tile7.u_window.xn_q;

  int edge_count = 0;
  always @(posedge clk) edge_count++;

  // Sample that slot j of tile t reads, counted in its window's vector.
  function automatic int slot_sample(int tile, int slot);
    if (slot < 15) return S * tile - 15 + slot;
    return S * tile + S + slot - 15;
  endfunction

  int bound;
  int xo_edge;
  int seen_edge [TILES][SLOTS];
  int figure [TILES][SLOTS];
  int raw [TILES][SLOTS];
  int failures;
  int worst_raw;
  logic [LOG_W-1:0] quiet_value;
  logic [LOG_W-1:0] impulse_value;
  logic [LOG_W-1:0] value;
  int sample;
  int offset;
  string line;
  string counts;

  // IMPULSES
  // Zeros clamp to the intensity floor whatever the bias, so every log value is the
  // same except the one full-scale sample, and its path can be followed register by
  // register. Each slot that reads the impulse's sample must see it exactly once.
  initial begin
    if (!$value$plusargs("bound=%d", bound)) bound = 5;
    failures = 0;
    worst_raw = 0;
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < SLOTS; slot++) figure[tile][slot] = -1;

    repeat (8) @(negedge clk);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait (dut.core_ready === 1'b1);
    repeat (20) @(negedge clk);
    adc_valid = 1'b1;
    repeat (30) @(negedge clk);
    quiet_value = xo[0 +: LOG_W];

    for (int position = 0; position < N; position++) begin
      for (int tile = 0; tile < TILES; tile++)
        for (int slot = 0; slot < SLOTS; slot++) seen_edge[tile][slot] = -1;
      xo_edge = -1;
      adc_data = '0;
      adc_data[position*SAMPLE_W +: SAMPLE_W] = 8'hFF;
      @(negedge clk);
      adc_data = '0;

      for (int cycle = 0; cycle < SPACING + 10; cycle++) begin
        if (xo_edge < 0 && xo[position*LOG_W +: LOG_W] != quiet_value) begin
          xo_edge = edge_count;
          impulse_value = xo[position*LOG_W +: LOG_W];
        end
        for (int tile = 0; tile < TILES; tile++) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            value = xn[tile][slot*LOG_W +: LOG_W];
            if (xo_edge >= 0 && value != quiet_value) begin
              if (seen_edge[tile][slot] < 0) seen_edge[tile][slot] = edge_count;
              else if (seen_edge[tile][slot] != edge_count - 1 && value == impulse_value) begin
                $display("tile %0d slot %0d sees sample %0d twice", tile, slot, position);
                failures++;
              end
            end
          end
        end
        @(negedge clk);
      end

      if (xo_edge < 0) begin
        $display("sample %0d never reached xo", position);
        failures++;
      end
      for (int tile = 0; tile < TILES; tile++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          sample = slot_sample(tile, slot);
          if (sample == position + N) offset = 0;          // next vector
          else if (sample == position) offset = 1;         // same vector
          else if (sample == position - N) offset = 2;     // previous vector
          else offset = -1;
          if (offset < 0) begin
            if (seen_edge[tile][slot] >= 0) begin
              $display("tile %0d slot %0d (sample %0d) shows sample %0d", tile, slot, sample, position);
              failures++;
            end
          end else if (seen_edge[tile][slot] < 0) begin
            $display("tile %0d slot %0d never shows sample %0d", tile, slot, position);
            failures++;
          end else begin
            raw[tile][slot] = seen_edge[tile][slot] - xo_edge;
            figure[tile][slot] = raw[tile][slot] - offset;
            if (raw[tile][slot] > worst_raw) worst_raw = raw[tile][slot];
          end
        end
      end
      repeat (SPACING) @(negedge clk);
    end

    // REPORT
    for (int tile = 0; tile < TILES; tile++) begin
      line = $sformatf("tile %0d, xo to xn minus vector offset, slots 0..%0d:", tile, SLOTS - 1);
      counts = "    raw edges:";
      for (int slot = 0; slot < SLOTS; slot++) begin
        line = {line, $sformatf(" %0d", figure[tile][slot])};
        counts = {counts, $sformatf(" %0d", raw[tile][slot])};
        if (figure[tile][slot] != 3) failures++;
      end
      $display("%s", line);
      $display("%s", counts);
    end
    $display("exchange: largest raw count %0d edges, bound %0d", worst_raw, bound);
    if (failures > 0 || worst_raw > bound) begin
      $display("EXCHANGE FAIL (%0d slot errors)", failures);
      $fatal(1, "exchange latency check failed");
    end
    $display("EXCHANGE PASS");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "exchange check timed out");
  end

endmodule
