// APB slave and register file on pclk.
module kkr_apb_regs
  import kkr_pkg::*;
(
  input  logic                pclk,
  input  logic                reset_n,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [11:0]         paddr,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,

  // registers
  output logic                freeze,
  output logic [2:0]          loop_k,
  output logic [BIAS_W-1:0]   target,
  output logic [BIAS_W-1:0]   bias,
  output logic [NCO_W-1:0]    freq,
  output logic                config_write,
  output logic                bias_write,

  // crossing
  input  logic                ready_view,
  input  logic                alive_view,
  input  logic                undelivered,
  input  logic                capture,
  input  logic                mirror,
  input  logic                readback_freeze,
  input  logic [2:0]          readback_loop_k,
  input  logic [BIAS_W-1:0]   readback_target,
  input  logic [BIAS_W-1:0]   readback_bias,
  input  logic [NCO_W-1:0]    readback_freq,
  input  logic [BIAS_W-1:0]   readback_live,
  input  logic                readback_rail
);

  // REGISTER MAP
  localparam logic [2:0] ID = 3'd0;
  localparam logic [2:0] CTRL = 3'd1;
  localparam logic [2:0] TARGET = 3'd2;
  localparam logic [2:0] BIAS = 3'd3;
  localparam logic [2:0] NCO_FREQ = 3'd4;
  localparam logic [2:0] BIAS_LIVE = 3'd5;
  localparam logic [2:0] STATUS = 3'd6;

  localparam logic [23:0] ID_CODE = 24'h4B4B52;   // "KKR"
  localparam logic [2:0] LOOP_K_RESET = 3'd2;
  localparam logic [BIAS_W-1:0] TARGET_RESET = 12'h400;   // 64.0 counts

  // DECODE
  logic [2:0] index;
  logic mapped;
  logic writable;
  logic [BIAS_W-1:0] live;
  logic bias_rail;
  logic [31:0] register_value;

  assign index = paddr[4:2];
  assign mapped = (paddr[11:5] == '0) & (paddr[1:0] == 2'b00) & (index <= STATUS);
  assign writable = mapped & (index >= CTRL) & (index <= NCO_FREQ);

  always_comb begin
    case (index)
      ID: register_value = {ID_CODE, 8'(SAMPLES_PER_TILE)};
      CTRL: register_value = {25'b0, loop_k, 3'b0, freeze};
      TARGET: register_value = {20'b0, target};
      BIAS: register_value = {20'b0, bias};
      NCO_FREQ: register_value = {8'b0, freq};
      BIAS_LIVE: register_value = {20'b0, live};
      STATUS: register_value = {30'b0, bias_rail & ready_view, ready_view};
      default: register_value = '0;
    endcase
  end

  // ACCESS
  // An access starts in its setup phase, or in its access phase when it was set up during reset.
  // After an APB reset it is held back until the registers are refilled from a ready core.
  logic busy;
  logic waiting;
  logic refill_wait;
  logic start;
  logic write_wait;

  assign start = psel & !busy & !(refill_wait & ready_view);
  assign config_write = start & pwrite & writable;
  assign bias_write = config_write & (index == BIAS);
  assign write_wait = config_write & alive_view;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (start) begin
      busy <= 1'b1;
      waiting <= write_wait;
      pready <= !write_wait;
      pslverr <= !mapped | (pwrite & !writable);
      prdata <= (pwrite | !mapped) ? '0 : register_value;
    end else if (waiting) begin
      if (!undelivered | !alive_view) begin
        waiting <= 1'b0;
        pready <= 1'b1;
      end
    end else if (psel & penable & pready) begin
      busy <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      refill_wait <= 1'b1;
    end else if (capture | !ready_view) begin
      refill_wait <= 1'b0;
    end
  end

  // REGISTERS
  // Between writes the registers follow the core's readback. That refills them after an APB reset
  // and brings the held bias into BIAS when freeze is set. A write in the same cycle wins.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      freeze <= 1'b0;
      loop_k <= LOOP_K_RESET;
      target <= TARGET_RESET;
      bias <= '0;
      freq <= '0;
    end else if (config_write) begin
      case (index)
        CTRL: begin
          freeze <= pwdata[0];
          loop_k <= pwdata[6:4];
        end
        TARGET: target <= (pwdata[11:0] < TARGET_MIN) ? TARGET_MIN : pwdata[11:0];
        BIAS: bias <= pwdata[11:0];
        NCO_FREQ: freq <= pwdata[23:0];
        default: ;
      endcase
    end else if (mirror) begin
      freeze <= readback_freeze;
      loop_k <= readback_loop_k;
      target <= readback_target;
      bias <= readback_bias;
      freq <= readback_freq;
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      live <= '0;
    end else if (capture) begin
      live <= readback_live;
    end
  end

  // STATUS.BIAS_RAIL
  // A write to STATUS still fails, but its bit 1 clears the flag. A report captured at the
  // clearing edge wins. The flag is held at 0 while the core is not ready, as CORE_READY is.
  logic rail_clear;

  assign rail_clear = start & pwrite & mapped & (index == STATUS) & pwdata[1];

  always_ff @(posedge pclk) begin
    if (!reset_n | !ready_view) begin
      bias_rail <= 1'b0;
    end else begin
      bias_rail <= (bias_rail & !rail_clear) | (capture & readback_rail);
    end
  end

endmodule
