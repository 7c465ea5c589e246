// =============================================================================
// rast_cdc.sv : four-phase register handshake, APB to core
// =============================================================================

module rast_cdc (
  // APB side
  input  logic        pclk,
  input  logic        prst,
  input  logic        apb_start,
  input  logic        apb_finish,
  input  logic [2:0]  apb_index,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic        apb_busy,
  output logic        apb_done,
  output logic [31:0] apb_rdata,
  output logic        apb_error,
  output logic        apb_core_ready,

  // Core side
  input  logic        clk,
  input  logic        rst,
  output logic        core_access,
  output logic [2:0]  core_index,
  output logic        core_write,
  output logic [31:0] core_wdata,
  input  logic [31:0] core_rdata
);

  logic        request_q;
  logic [2:0]  index_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        acknowledge_sync;

  logic        request_sync;
  logic        armed_q;
  logic        acknowledge_q;
  logic        refused_q;
  logic [31:0] read_hold;

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (prst) begin
      request_q <= 1'b0;
    end else if (apb_start) begin
      request_q <= 1'b1;
    end else if (apb_finish) begin
      request_q <= 1'b0;
    end
  end

  // The request fields have no reset. A request dropped by an APB reset may
  // still be taken by the core, and its fields must stay stable until then.
  always_ff @(posedge pclk) begin
    if (apb_start && !prst) begin
      index_q <= apb_index;
      write_q <= apb_write;
      wdata_q <= apb_wdata;
    end
  end

  rast_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  // Ready only lets the APB side refuse at once. Its view lags the core, so
  // the answer to a request that was raised comes from the core alone.
  rast_sync u_ready_sync (
    .clk (pclk),
    .d   (armed_q),
    .q   (apb_core_ready)
  );

  assign apb_busy  = request_q || acknowledge_sync;
  assign apb_done  = request_q && acknowledge_sync;
  assign apb_rdata = read_hold;
  assign apb_error = refused_q;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  rast_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_sync)
  );

  assign core_access = request_sync && !acknowledge_q && !rst;
  assign core_index  = index_q;
  assign core_write  = write_q;
  assign core_wdata  = wdata_q;

  always_ff @(posedge clk) begin
    armed_q <= !rst;
  end

  // The acknowledge and its error flag are not cleared by the core reset. A
  // request that arrives during the reset is acknowledged as refused and not
  // performed, and one taken before the reset stays acknowledged, so the APB
  // side's answer always matches what the core did.
  always_ff @(posedge clk) begin
    if (request_sync && !acknowledge_q) begin
      acknowledge_q <= 1'b1;
      refused_q     <= rst;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_access) begin
      read_hold <= core_rdata;
    end
  end

endmodule
