// =============================================================================
// rast_regs.sv : core-domain registers and event counters
// =============================================================================

module rast_regs #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,

  // Access from the register crossing
  input  logic             access,
  input  logic [2:0]       index,
  input  logic             write,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits outside the register fields are ignored on a write.
  input  logic [31:0]      wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      rdata,

  // Events and status
  input  logic             overflow,
  input  logic             tile_done,
  input  logic [LANES-1:0] blend,
  input  logic             throttle,
  input  logic             throttle_start,
  input  logic             alarm,
  input  logic [5:0]       droop_code,

  // Configuration
  output logic             sensor_enable,
  output logic [5:0]       alarm_threshold,
  output logic [15:0]      throttle_hold
);

  // Register map, word addresses (DROOP_PEAK, word 8, crosses as index 0)
  localparam logic [2:0] WORD_DROOP_PEAK     = 3'd0;
  localparam logic [2:0] WORD_CONFIG         = 3'd2;
  localparam logic [2:0] WORD_THROTTLE_HOLD  = 3'd3;
  localparam logic [2:0] WORD_STATUS         = 3'd4;
  localparam logic [2:0] WORD_TILE_COUNT     = 3'd5;
  localparam logic [2:0] WORD_BLEND_COUNT    = 3'd6;
  localparam logic [2:0] WORD_THROTTLE_COUNT = 3'd7;

  logic             overflow_q;
  logic             tile_done_q;
  logic [LANES-1:0] blend_q;
  logic [2:0]       blend_sum;

  logic             overflow_flag;
  logic             alarm_flag;
  logic [31:0]      tile_count;
  logic [31:0]      blend_count;
  logic [15:0]      throttle_count;
  logic [5:0]       droop_peak;
  logic [5:0]       peak_base;

  logic             write_config;
  logic             write_hold;
  logic             clear_overflow;
  logic             clear_alarm;
  logic             write_peak;

  // ---------------------------------------------------------------------------
  // Event capture
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_q  <= 1'b0;
      tile_done_q <= 1'b0;
      blend_q     <= '0;
    end else begin
      overflow_q  <= overflow;
      tile_done_q <= tile_done;
      blend_q     <= blend;
    end
  end

  always_comb begin
    blend_sum = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      blend_sum = blend_sum + 3'(blend_q[lane]);
    end
  end

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------

  assign write_config   = access && write && (index == WORD_CONFIG);
  assign write_hold     = access && write && (index == WORD_THROTTLE_HOLD);
  assign clear_overflow = access && write && (index == WORD_STATUS) && wdata[0];
  assign clear_alarm    = access && write && (index == WORD_STATUS) && wdata[2];
  assign write_peak     = access && write && (index == WORD_DROOP_PEAK);

  always_ff @(posedge clk) begin
    if (rst) begin
      sensor_enable   <= 1'b1;
      alarm_threshold <= 6'h28;
      throttle_hold   <= 16'h0040;
    end else begin
      if (write_config) begin
        sensor_enable   <= wdata[0];
        alarm_threshold <= wdata[13:8];
      end
      if (write_hold) begin
        throttle_hold <= wdata[15:0];
      end
    end
  end

  // A new overflow wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_flag <= 1'b0;
    end else if (overflow_q) begin
      overflow_flag <= 1'b1;
    end else if (clear_overflow) begin
      overflow_flag <= 1'b0;
    end
  end

  // STATUS.ALARM is set at the edge after the alarm register is high, and an
  // alarm wins over a clear in the same cycle, as for the overflow.
  always_ff @(posedge clk) begin
    if (rst) begin
      alarm_flag <= 1'b0;
    end else if (alarm) begin
      alarm_flag <= 1'b1;
    end else if (clear_alarm) begin
      alarm_flag <= 1'b0;
    end
  end

  // A higher code wins over a write in the same cycle, as for the overflow.
  assign peak_base = write_peak ? wdata[5:0] : droop_peak;

  always_ff @(posedge clk) begin
    if (rst) begin
      droop_peak <= 6'd0;
    end else if (sensor_enable && (droop_code > peak_base)) begin
      droop_peak <= droop_code;
    end else begin
      droop_peak <= peak_base;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_count     <= 32'd0;
      blend_count    <= 32'd0;
      throttle_count <= 16'd0;
    end else begin
      if (tile_done_q) begin
        tile_count <= tile_count + 32'd1;
      end
      blend_count <= blend_count + 32'(blend_sum);
      if (throttle_start) begin
        throttle_count <= throttle_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  always_comb begin
    rdata = 32'd0;
    case (index)
      WORD_DROOP_PEAK: begin
        rdata[5:0] = droop_peak;
      end
      WORD_CONFIG: begin
        rdata[0]    = sensor_enable;
        rdata[13:8] = alarm_threshold;
      end
      WORD_THROTTLE_HOLD: begin
        rdata[15:0] = throttle_hold;
      end
      WORD_STATUS: begin
        rdata[0] = overflow_flag;
        rdata[1] = throttle;
        rdata[2] = alarm_flag;
      end
      WORD_TILE_COUNT: begin
        rdata = tile_count;
      end
      WORD_BLEND_COUNT: begin
        rdata = blend_count;
      end
      WORD_THROTTLE_COUNT: begin
        rdata[15:0] = throttle_count;
      end
      default: begin
        rdata = 32'd0;
      end
    endcase
  end

endmodule
