// =============================================================================
// rast_tb_port_checks.sv : port and lane clock-gate rules
// =============================================================================

module rast_tb_port_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       pclk,
  input logic       presetn,
  input logic       gs_ready,
  input logic       px_valid,
  input logic       apb_psel,
  input logic       apb_penable,
  input logic       apb_pready,
  input logic       apb_pslverr,
  input logic [5:0] pm_droop_code,
  input logic       pm_droop_alarm,
  input logic       pm_throttle_ack,
  input logic       scan_en,
  input logic [8:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  import rast_tb_pkg::*;

  // Edges to let the reset synchronizers act before outputs are judged
  localparam int unsigned SETTLE_EDGES = 6;

  int unsigned core_reset_edges;
  int unsigned core_run_edges;
  bit          core_started;
  int unsigned apb_reset_edges;
  int unsigned apb_run_edges;
  bit          apb_started;

  initial begin
    core_reset_edges = 0;
    core_run_edges   = 0;
    core_started     = 1'b0;
    apb_reset_edges  = 0;
    apb_run_edges    = 0;
    apb_started      = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  // The synchronizer's last stage closes gs_ready and px_valid on the second
  // edge after rst_n falls, so the values seen from the third edge on must be
  // low. The power-on reset is left out, because a netlist started from random
  // state may need a clock edge before its synchronizer asserts.
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges = core_reset_edges + 1;
      core_run_edges   = 0;
      if (core_started && core_reset_edges >= 3) begin
        if (gs_ready !== 1'b0) begin
          bench_fail($sformatf("gs_ready is %b at clk edge %0d of the core reset", gs_ready, core_reset_edges));
        end
        if (px_valid !== 1'b0) begin
          bench_fail($sformatf("px_valid is %b at clk edge %0d of the core reset", px_valid, core_reset_edges));
        end
      end
    end else begin
      core_reset_edges = 0;
      core_run_edges   = core_run_edges + 1;
      if (core_run_edges > SETTLE_EDGES) begin
        core_started = 1'b1;
      end
    end

    // Control outputs known once the first reset has acted
    if (core_started) begin
      if ($isunknown({gs_ready, px_valid})) begin
        bench_fail($sformatf("unknown core handshake output: gs_ready %b px_valid %b", gs_ready, px_valid));
      end
      if ($isunknown({pm_droop_code, pm_droop_alarm, pm_throttle_ack})) begin
        bench_fail($sformatf("unknown power-manager output: code %b alarm %b ack %b",
                             pm_droop_code, pm_droop_alarm, pm_throttle_ack));
      end
    end

    // Functional mode
    if (scan_en === 1'b0 && scan_out !== 9'd0) begin
      bench_fail($sformatf("scan_out is %b with scan_en low", scan_out));
    end
  end

  // ---------------------------------------------------------------------------
  // APB domain
  // ---------------------------------------------------------------------------

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges = apb_reset_edges + 1;
      apb_run_edges   = 0;
      if (apb_started && apb_reset_edges >= 3 && apb_pready !== 1'b0) begin
        bench_fail($sformatf("apb_pready is %b at pclk edge %0d of the APB reset", apb_pready, apb_reset_edges));
      end
    end else begin
      apb_reset_edges = 0;
      apb_run_edges   = apb_run_edges + 1;
      if (apb_run_edges > SETTLE_EDGES) begin
        apb_started = 1'b1;
      end
    end

    if (apb_started) begin
      if ($isunknown(apb_pready)) begin
        bench_fail("apb_pready is unknown");
      end
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_pslverr)) begin
        bench_fail("apb_pslverr is unknown at the end of a transfer");
      end
    end

    if (scan_en === 1'b0 && scan_out !== 9'd0) begin
      bench_fail($sformatf("scan_out is %b with scan_en low", scan_out));
    end
  end

endmodule

// =============================================================================
// Lane clock gates
// =============================================================================

// The gate bench binds this check to every ICG cell, which only the lane
// clock gates use. The design's own bench reaches nothing inside the
// design, so it runs without the check and says so.
module rast_tb_gate_check (
  input logic GCLK
);

  timeunit 1ns;
  timeprecision 1ps;

  import rast_tb_pkg::*;

  initial begin
    gate_cells = gate_cells + 1;
  end

  // An idle lane must not see a clock edge
  always @(posedge GCLK) begin
    if (lanes_idle) begin
      bench_fail($sformatf("%m: lane clock gate passed a clk edge while every lane was idle"));
    end
  end

endmodule
