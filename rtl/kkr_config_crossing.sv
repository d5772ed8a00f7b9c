// Configuration crossing between the APB registers on pclk and the core shadows on clk.
module kkr_config_crossing
  import kkr_pkg::*;
(
  input  logic                pclk,
  input  logic                apb_reset_n,
  input  logic                clk,
  input  logic                core_reset_n,
  input  logic                scan_en,

  // APB side
  input  logic                reg_freeze,
  input  logic [2:0]          reg_loop_k,
  input  logic [BIAS_W-1:0]   reg_target,
  input  logic [BIAS_W-1:0]   reg_bias,
  input  logic [NCO_W-1:0]    reg_freq,
  input  logic                config_write,      // a configuration register is written this cycle
  input  logic                bias_write,        // BIAS is written this cycle
  output logic                ready_view,        // core_ready on pclk
  output logic                alive_view,        // core out of reset, on pclk
  output logic                undelivered,       // a written value has not reached the core yet
  output logic                capture,           // the readback is taken this cycle
  output logic                mirror,            // load the registers from the readback
  output logic                readback_freeze,
  output logic [2:0]          readback_loop_k,
  output logic [BIAS_W-1:0]   readback_target,
  output logic [BIAS_W-1:0]   readback_bias,
  output logic [NCO_W-1:0]    readback_freq,
  output logic [BIAS_W-1:0]   readback_live,
  output logic                readback_rail,     // the bias loop saturated, on clk

  // core side
  input  logic [BIAS_W-1:0]   bias_live,
  input  logic                rail,              // the bias loop saturates this cycle
  output logic                core_ready,        // configuration loaded
  output logic                loop_hold,          // freeze, or freeze being set this cycle
  output logic [2:0]          loop_k,
  output logic [BIAS_W-1:0]   target,
  output logic [NCO_W-1:0]    freq,
  output logic                bias_load,
  output logic [BIAS_W-1:0]   bias_load_value
);

  // Every round of the handshake carries the whole register bundle forward and a readback of the
  // core's shadows, live bias and saturation report back. The APB side starts a new round as soon
  // as the last one has ended, so the readback stays fresh and a write is carried by the next round.

  logic request;           // pclk
  logic ack;               // clk
  logic alive;             // clk
  logic readback_ready;

  // APB SIDE: SYNCHRONIZERS
  logic ack_view;

  kkr_sync u_ack_sync (
    .clk(pclk),
    .async_in(ack),
    .sync_out(ack_view)
  );

  kkr_sync u_ready_sync (
    .clk(pclk),
    .async_in(core_ready),
    .sync_out(ready_view)
  );

  kkr_sync u_alive_sync (
    .clk(pclk),
    .async_in(alive),
    .sync_out(alive_view)
  );

  // APB SIDE: ROUNDS
  // A round that the core did not apply came after a core reset, and the round after it reloads
  // every field, so written values need not be carried over to it.
  logic start;
  logic pending;          // written since the round in flight started
  logic bias_pending;
  logic carried;          // the round in flight carries written values

  assign start = apb_reset_n & !request & !ack_view;
  assign capture = apb_reset_n & request & ack_view;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      pending <= 1'b0;
      bias_pending <= 1'b0;
      carried <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
      pending <= config_write;
      bias_pending <= bias_write;
      carried <= pending;
    end else begin
      if (capture) begin
        request <= 1'b0;
        carried <= 1'b0;
      end
      pending <= pending | config_write;
      bias_pending <= bias_pending | bias_write;
    end
  end

  assign undelivered = pending | carried;
  assign mirror = capture & readback_ready & !pending;

  // APB SIDE: BUNDLE HELD FOR THE ROUND
  // No reset, so that an APB reset in mid-round leaves the bundle stable for a core that still
  // sees the request. Nothing reads it before a round has loaded it.
  logic hold_clk;
  logic hold_apply;
  logic hold_bias_written;
  logic hold_freeze;
  logic [2:0] hold_loop_k;
  logic [BIAS_W-1:0] hold_target;
  logic [BIAS_W-1:0] hold_bias;
  logic [NCO_W-1:0] hold_freq;

  kkr_clock_gate u_hold_gate (
    .clk(pclk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_apply <= pending;
    hold_bias_written <= bias_pending;
    hold_freeze <= reg_freeze;
    hold_loop_k <= reg_loop_k;
    hold_target <= reg_target;
    hold_bias <= reg_bias;
    hold_freq <= reg_freq;
  end

  // APB SIDE: RAIL CONFIRM
  // hold_rail_ack tells the core whether pclk captured the round before this one. The round in
  // flight at an APB reset is never captured, so the first round after it carries 0 and the core
  // sends its last report again.
  logic rail_confirm;     // a round was captured since the APB reset
  logic hold_rail_ack;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      rail_confirm <= 1'b0;
    end else if (capture) begin
      rail_confirm <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      hold_rail_ack <= rail_confirm;
    end
  end

  // CORE SIDE: ROUNDS
  // After a core reset, a request that is already up was raised before or during the reset and
  // may carry old values, so it is acknowledged without being applied (flush).
  logic request_view;
  logic flush;
  logic take;
  logic apply;
  logic reload;
  logic freeze_rise;
  logic bias_written;
  logic bias_set;
  logic [BIAS_W-1:0] bias_shadow;
  logic freeze;

  kkr_sync u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_view)
  );

  assign take = core_reset_n & request_view & !ack;
  assign apply = take & !flush & (hold_apply | !core_ready);
  assign reload = apply & !core_ready;
  assign freeze_rise = apply & core_ready & !freeze & hold_freeze;
  assign bias_written = apply & core_ready & hold_bias_written;
  assign bias_set = reload | freeze_rise | bias_written;
  assign bias_load = reload | (bias_written & hold_freeze);
  assign loop_hold = freeze | freeze_rise;
  assign bias_load_value = (freeze_rise & !hold_bias_written) ? bias_live : hold_bias;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ack <= 1'b0;
      flush <= 1'b1;
      alive <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      alive <= 1'b1;
      if (take) begin
        ack <= 1'b1;
      end else if (!request_view) begin
        ack <= 1'b0;
      end
      if (!request_view) begin
        flush <= 1'b0;
      end
      if (apply) begin
        core_ready <= 1'b1;
      end
    end
  end

  // CORE SIDE: SHADOWS
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      freeze <= 1'b0;
      loop_k <= '0;
      target <= '0;
      freq <= '0;
      bias_shadow <= '0;
    end else begin
      if (apply) begin
        freeze <= hold_freeze;
        loop_k <= hold_loop_k;
        target <= hold_target;
        freq <= hold_freq;
      end
      if (bias_set) begin
        bias_shadow <= bias_load_value;
      end
    end
  end

  // CORE SIDE: READBACK
  // Loaded with the values after this round's update and held while ack is up. Not reset, for the
  // same reason as the bundle.
  logic readback_clk;

  kkr_clock_gate u_readback_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_ready <= core_ready | apply;
    readback_freeze <= apply ? hold_freeze : freeze;
    readback_loop_k <= apply ? hold_loop_k : loop_k;
    readback_target <= apply ? hold_target : target;
    readback_freq <= apply ? hold_freq : freq;
    readback_bias <= bias_set ? bias_load_value : bias_shadow;
    readback_live <= bias_load ? bias_load_value : bias_live;
  end

  // CORE SIDE: RAIL REPORT
  // Saturations are collected on plain clk flops between rounds, and each take moves them into
  // the report, which is sent again until a round confirms it. The report has no reset, so that
  // a core reset in mid-round leaves it stable for a pclk side that still sees ack. The first
  // round after a core reset drops the old report instead.
  logic rail_new;         // saturations since the last take

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      rail_new <= 1'b0;
    end else if (take) begin
      rail_new <= 1'b0;
    end else begin
      rail_new <= rail_new | rail;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      readback_rail <= ((hold_rail_ack | !core_ready) ? 1'b0 : readback_rail) | rail_new | rail;
    end
  end

endmodule
