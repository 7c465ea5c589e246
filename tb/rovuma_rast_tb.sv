// =============================================================================
// rovuma_rast_tb.sv : self-checking top-level testbench
// =============================================================================

module rovuma_rast_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rast_tb_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  // The design's default lane count, which the bench never overrides
  localparam int unsigned LANES = 2;

  localparam int unsigned MAX_BEATS         = 1 << 16;
  localparam real         DRIVE_DELAY_NS    = 0.1;
  localparam real         APB_DELAY_NS      = 0.5;
  localparam real         PCLK_HALF_NS      = 2.5;
  localparam real         PCLK_PHASE_NS     = 1.313;
  localparam int unsigned APB_TIMEOUT_EDGES = 200;
  localparam int unsigned APB_CORE_WAITS    = 3;
  localparam int unsigned APB_RESET_EDGES   = 4;
  localparam real         RESET_LEAD_NS     = 1.5;
  localparam longint      HANG_CYCLES       = 60000;
  localparam longint      MAX_CYCLES        = 2000000;
  localparam int unsigned EXTRA_BEAT_WINDOW = 200;

  // Clk edges from a case's last output beat until every lane clock gate
  // must be closed. The drain's last release takes one enabled lane edge.
  localparam int unsigned IDLE_SETTLE_EDGES = 20;

  // Alarm run. The alarm register and the acknowledge register each add one
  // edge to the release, so the lanes reopen exactly two edges after the hold.
  localparam int unsigned ALARM_LIMIT_CYCLES  = 4;
  localparam int unsigned ALARM_THRESHOLD     = 36;
  localparam int unsigned ALARM_LEVEL         = 50;
  localparam int unsigned ALARM_HOLD          = 40;
  localparam int unsigned ALARM_RELEASE_EDGES = 2;

  // Beats with any lit pixel need accumulator reads through a lane's port, so
  // while every lane clock is stopped only the drain's own staged beats can
  // leave. Untouched pixels (all zero) need no read and are not counted.
  localparam int unsigned DRAIN_SLACK_BEATS = 4;

  // Register map
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH        = 12'h004;
  localparam logic [11:0] ADDR_CONFIG         = 12'h008;
  localparam logic [11:0] ADDR_THROTTLE_HOLD  = 12'h00C;
  localparam logic [11:0] ADDR_STATUS         = 12'h010;
  localparam logic [11:0] ADDR_TILE_COUNT     = 12'h014;
  localparam logic [11:0] ADDR_BLEND_COUNT    = 12'h018;
  localparam logic [11:0] ADDR_THROTTLE_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_DROOP_PEAK     = 12'h020;
  localparam logic [11:0] ADDR_REVISION       = 12'h024;
  localparam logic [11:0] ADDR_FIRST_UNMAPPED = 12'h028;

  localparam logic [31:0] ID_VALUE       = 32'h5241_5354;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0200;
  localparam logic [31:0] CONFIG_RESET   = 32'h0000_2801;
  localparam logic [31:0] CONFIG_MASK    = 32'h0000_3F01;
  localparam logic [31:0] HOLD_RESET     = 32'h0000_0040;
  localparam logic [31:0] HOLD_MASK      = 32'h0000_FFFF;
  localparam logic [31:0] PEAK_MASK      = 32'h0000_003F;

  // STATUS fields
  localparam logic [31:0] STATUS_OVERFLOW = 32'h0000_0001;
  localparam logic [31:0] STATUS_THROTTLE = 32'h0000_0002;
  localparam logic [31:0] STATUS_ALARM    = 32'h0000_0004;

  // DROOP_PEAK and STATUS.ALARM references. The core reset acts on the
  // registers a few cycles after rst_n changes, so the references allow
  // both values meanwhile.
  localparam int unsigned RESET_ENTRY_CYCLES = 4;
  localparam int unsigned RESET_EXIT_CYCLES  = 8;
  localparam int unsigned PEAK_SETTLE_CYCLES = 4;

  // Timed writes. A transfer started on an anchor pclk edge finds no clk edge
  // at any pclk edge of its span, so transfers from anchors of the same
  // phase reach the core after the same number of clk cycles. The phase of
  // a pclk edge against clk repeats after 469 pclk cycles at 0.938 ns.
  localparam int unsigned ANCHOR_EDGES        = 10;
  localparam longint      ANCHOR_GUARD_PS     = 10;
  localparam int unsigned ANCHOR_IDLE_EDGES   = 8;
  localparam int unsigned ANCHOR_SEARCH_EDGES = 4000;

  // droop_peak run
  localparam logic [31:0] PEAK_CONFIG_ON    = 32'h0000_3F01;
  localparam logic [31:0] PEAK_CONFIG_OFF   = 32'h0000_3F00;
  localparam int unsigned PEAK_TIMED_HITS   = 3;
  localparam int unsigned PEAK_RANDOM_STEPS = 240;

  // Timed reads place a code this many cycles after the read's core cycle,
  // more than one clk and less than two pclk cycles before the core's
  // acknowledge can reach the APB side at the nominal periods.
  localparam int unsigned PEAK_LATE_READ_OFFSET = 6;

  // alarm_status run, at an alarm threshold of 36. The calibration write
  // lowers the threshold from 37, so it shows at the sensor pins.
  localparam logic [31:0] ALARM_CONFIG_ON     = 32'h0000_2401;
  localparam logic [31:0] ALARM_CONFIG_OFF    = 32'h0000_2400;
  localparam logic [31:0] ALARM_CONFIG_CAL    = 32'h0000_2501;
  localparam int unsigned ALARM_PULSE_LEVEL   = 50;
  localparam int unsigned ALARM_QUIET_LEVEL   = 5;
  localparam int unsigned ALARM_SETTLE_EDGES  = 6;
  localparam int unsigned STATUS_HOLD         = 4;
  localparam int unsigned STATUS_LONG_HOLD    = 1000;
  localparam int unsigned ALARM_TIMED_HITS    = 2;
  localparam int unsigned ALARM_RANDOM_STEPS  = 200;

  // throttle_wrap run. With THROTTLE_HOLD at 0 the lanes reopen three edges
  // after a one-cycle alarm at the sensor, so pulses five cycles apart are
  // separate throttles.
  localparam int unsigned WRAP_SPACING_CYCLES = 5;
  localparam int unsigned WRAP_READ_EVERY     = 8192;
  localparam logic [31:0] COUNT_MASK          = 32'h0000_FFFF;

  // Core-domain error window after a core reset: the fifth clk edge after
  // rst_n rises, then the third pclk edge
  localparam int unsigned RESET_WINDOW_CLK_EDGES  = 5;
  localparam int unsigned RESET_WINDOW_PCLK_EDGES = 3;

  // Short core resets against a THROTTLE_HOLD write. The fall sweeps one
  // pclk period in half clk periods, a quarter period away from clk edges,
  // and the write's setup phase alternates between the first two pclk
  // edges after the fall, where a request can meet the end of the reset.
  localparam int unsigned RACE_PULSE_MIN    = 4;
  localparam int unsigned RACE_PULSE_MAX    = 9;
  localparam int unsigned RACE_PHASE_STEPS  = 11;
  localparam int unsigned RACE_SETUP_EDGES  = 2;
  localparam logic [31:0] HOLD_KNOWN        = 32'h0000_0123;
  localparam logic [31:0] HOLD_RACED        = 32'h0000_0777;

  // APB resets after a core read. Offsets of the presetn fall from the
  // read's last edge.
  localparam int unsigned IDLE_BUS_TRIALS   = 20;
  localparam real         IDLE_BUS_FIRST_NS = 0.125;
  localparam real         IDLE_BUS_STEP_NS  = 0.25;
  localparam logic [31:0] IDLE_BUS_WDATA    = 32'h0000_BEEF;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         gs_valid;
  logic         gs_ready;
  logic [159:0] gs_data;
  logic         px_valid;
  logic         px_ready;
  logic [127:0] px_data;
  logic         px_last;
  logic [13:0]  px_tile;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [5:0]   pm_droop_code;
  logic         pm_droop_alarm;
  logic         pm_throttle_ack;
  logic         scan_en;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  rovuma_rast dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .gs_valid        (gs_valid),
    .gs_ready        (gs_ready),
    .gs_data         (gs_data),
    .px_valid        (px_valid),
    .px_ready        (px_ready),
    .px_data         (px_data),
    .px_last         (px_last),
    .px_tile         (px_tile),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .pm_droop_code   (pm_droop_code),
    .pm_droop_alarm  (pm_droop_alarm),
    .pm_throttle_ack (pm_throttle_ack),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  rast_tb_port_checks u_checks (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .gs_ready        (gs_ready),
    .px_valid        (px_valid),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .pm_droop_code   (pm_droop_code),
    .pm_droop_alarm  (pm_droop_alarm),
    .pm_throttle_ack (pm_throttle_ack),
    .scan_en         (scan_en),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  typedef struct {
    string       name;
    int unsigned in_base;
    int unsigned in_count;
    int unsigned out_base;
    int unsigned out_count;
    int unsigned tiles;
    logic [31:0] blends;
    bit          overflow;
    logic [31:0] blend_start;
    logic [31:0] tile_start;
    logic [31:0] status_start;
    longint      start_cycle;
  } case_info_t;

  logic [159:0] in_beats  [MAX_BEATS];
  logic [143:0] out_beats [MAX_BEATS];
  case_info_t   cases     [2];

  real          period_ns;
  int unsigned  seed;
  string        test_name;
  longint       cycle = 0;
  longint       last_progress_cycle;
  longint       idle_edges = 0;

  // Input stream
  int unsigned  in_first;
  int unsigned  in_next;
  int unsigned  in_end;
  int unsigned  gs_valid_pct;
  bit           gs_hold;
  logic [31:0]  gs_random;
  longint       gs_wait_cycles;

  // Output stream
  string        out_case;
  int unsigned  out_base;
  int unsigned  out_next;
  int unsigned  out_end;
  int unsigned  tiles_seen;
  int unsigned  px_ready_pct;
  int unsigned  px_burst_permille;
  int unsigned  px_burst_min;
  int unsigned  px_burst_max;
  bit           px_hold_low;
  bit           monitor_on;
  logic [31:0]  px_random;
  int unsigned  throttled_beats;
  longint       last_output_cycle;

  // APB master
  bit           apb_request;
  event         apb_finished;
  bit           apb_request_write;
  logic [11:0]  apb_request_address;
  logic [31:0]  apb_request_wdata;
  logic [31:0]  apb_response_rdata;
  bit           apb_response_error;
  bit           apb_response_aborted;
  logic [31:0]  apb_random;
  longint       apb_done_cycle;
  bit           apb_chained;
  int unsigned  apb_run_edges = 0;
  int unsigned  core_transfers;
  int unsigned  core_waited_max;
  bit           apb_reset_at_edge = 1'b0;

  // Interrupted transfers and the blend-rate window
  logic [31:0]  background_rdata;
  bit           background_error;
  bit           background_aborted;
  bit           background_done;
  logic [31:0]  window_blends [2];
  longint       window_cycles [2];
  bit           window_done;

  // DROOP_PEAK reference: sets of codes, one bit each, that the register may
  // hold in this cycle
  logic [63:0]  peak_values;
  logic [63:0]  peak_pending;
  logic [63:0]  peak_written;
  logic [63:0]  peak_read_values;
  bit           peak_write_open;
  bit           peak_read_open;
  logic [5:0]   peak_write_data;
  bit           peak_timed;
  longint       peak_timed_cycle;
  logic [5:0]   peak_timed_data;
  int unsigned  same_cycle_hits;
  int unsigned  core_reset_cycles;
  int unsigned  core_run_cycles;
  int unsigned  peak_widest;

  // STATUS.ALARM reference, the same scheme with the set {0, 1}
  logic [1:0]   alarm_values;
  logic [1:0]   alarm_pending;
  logic [1:0]   alarm_written;
  logic [1:0]   alarm_read_values;
  bit           alarm_write_open;
  bit           alarm_read_open;
  bit           alarm_write_clear;
  bit           alarm_timed;
  longint       alarm_timed_cycle;
  bit           alarm_timed_clear;
  int unsigned  alarm_hits;

  // Alarm register and throttle seen at the ports
  bit           alarm_watch_on;
  longint       alarm_first_cycle;
  longint       alarm_last_cycle;
  int unsigned  ack_rises = 0;
  int unsigned  ack_falls = 0;
  logic         ack_before = 1'b0;

  // Timed writes
  longint       timed_cycle;
  longint       anchor_phase_ps;
  longint       anchor_write_offset;
  longint       anchor_done_offset;
  int           droop_latency;
  longint       pin_change_cycle;
  bit           pulse_done;
  bit           random_levels_on;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // ===========================================================================
  // Clocks and scan inputs
  // ===========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (lanes_idle) begin
      idle_edges <= idle_edges + 1;
    end
  end

  // Cycles of the alarm register, and throttle edges at the ports
  always @(negedge clk) begin
    if (alarm_watch_on && pm_droop_alarm === 1'b1) begin
      if (alarm_first_cycle < 0) begin
        alarm_first_cycle = cycle;
      end
      alarm_last_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    if (pm_throttle_ack === 1'b1 && ack_before === 1'b0) begin
      ack_rises <= ack_rises + 1;
    end
    if (pm_throttle_ack === 1'b0 && ack_before === 1'b1) begin
      ack_falls <= ack_falls + 1;
    end
    ack_before <= pm_throttle_ack;
  end

  // scan_in toggles freely, because functional mode must ignore it
  always @(posedge clk) begin
    scan_in <= gs_random[8:0] ^ px_random[24:16];
  end

  // ===========================================================================
  // Input stream
  // ===========================================================================

  initial begin : input_driver
    gs_valid = 1'b0;
    gs_data  = '0;
    forever begin
      @(posedge clk);
      if (gs_valid === 1'b1 && gs_ready === 1'b1) begin
        in_next             = in_next + 1;
        last_progress_cycle = cycle;
      end else if (gs_valid === 1'b1) begin
        gs_wait_cycles = gs_wait_cycles + 1;
      end
      gs_random = xorshift(gs_random);
      #(DRIVE_DELAY_NS);
      if (!gs_hold && in_next < in_end && (gs_random % 100) < gs_valid_pct) begin
        gs_valid = 1'b1;
        gs_data  = in_beats[in_next];
      end else begin
        gs_valid = 1'b0;
        gs_data  = {5{gs_random}};
      end
    end
  end

  // ===========================================================================
  // Output stream
  // ===========================================================================

  initial begin : ready_driver
    int unsigned burst_left;
    burst_left = 0;
    px_ready   = 1'b1;
    forever begin
      @(posedge clk);
      px_random = xorshift(px_random);
      if (burst_left == 0 && (px_random % 1000) < px_burst_permille) begin
        burst_left = px_burst_min + (px_random >> 10) % (px_burst_max - px_burst_min + 1);
      end
      #(DRIVE_DELAY_NS);
      if (px_hold_low || burst_left != 0) begin
        px_ready = 1'b0;
      end else begin
        px_ready = ((px_random >> 20) % 100) < px_ready_pct;
      end
      if (burst_left != 0) begin
        burst_left = burst_left - 1;
      end
    end
  end

  function automatic string beat_place(input int unsigned index);
    int unsigned beat;
    beat = index % 64;
    return $sformatf("tile %0d sub-tile %0d mini-tile %0d row %0d",
                     index / 64, beat / 16, (beat / 4) % 4, beat % 4);
  endfunction

  always @(posedge clk) begin : output_monitor
    logic [143:0] actual;
    logic [143:0] expected;
    int unsigned  index;
    if (monitor_on && px_valid === 1'b1 && px_ready === 1'b1) begin
      actual = {1'b0, px_last, px_tile, px_data};
      index  = out_next - out_base;
      if (out_next >= out_end) begin
        bench_fail($sformatf("output beat %0d of case %s is beyond its %0d expected beats: last %b tile %h data %h",
                             index, out_case, out_end - out_base, px_last, px_tile, px_data));
      end else begin
        expected = out_beats[out_next];
        if (actual !== expected) begin
          bench_fail($sformatf("output beat %0d of case %s (%s) mismatch\n  expected last %b tile %h data %h\n  actual   last %b tile %h data %h",
                               index, out_case, beat_place(index),
                               expected[142], expected[141:128], expected[127:0],
                               px_last, px_tile, px_data));
        end
      end
      out_next            = out_next + 1;
      last_progress_cycle = cycle;
      last_output_cycle   = cycle;
      if (px_last === 1'b1) begin
        tiles_seen = tiles_seen + 1;
      end
      if (pm_throttle_ack === 1'b1 && px_data != '0) begin
        throttled_beats = throttled_beats + 1;
      end
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin : watchdog
    forever begin
      @(posedge clk);
      if (cycle - last_progress_cycle > HANG_CYCLES) begin
        bench_fail($sformatf("watchdog: no input, output or APB progress for %0d cycles (case %s, %0d of %0d input beats, %0d of %0d output beats)",
                             HANG_CYCLES, out_case, in_next - in_first, in_end - in_first, out_next - out_base, out_end - out_base));
      end
      if (cycle > MAX_CYCLES) begin
        bench_fail($sformatf("watchdog: run passed %0d cycles", MAX_CYCLES));
      end
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDR_ID:             return "ID";
      ADDR_SCRATCH:        return "SCRATCH";
      ADDR_CONFIG:         return "CONFIG";
      ADDR_THROTTLE_HOLD:  return "THROTTLE_HOLD";
      ADDR_STATUS:         return "STATUS";
      ADDR_TILE_COUNT:     return "TILE_COUNT";
      ADDR_BLEND_COUNT:    return "BLEND_COUNT";
      ADDR_THROTTLE_COUNT: return "THROTTLE_COUNT";
      ADDR_DROOP_PEAK:     return "DROOP_PEAK";
      ADDR_REVISION:       return "REVISION";
      default:             return $sformatf("0x%03h", address);
    endcase
  endfunction

  function automatic bit core_register(input logic [11:0] address);
    return address inside {ADDR_CONFIG, ADDR_THROTTLE_HOLD, ADDR_STATUS,
                           ADDR_TILE_COUNT, ADDR_BLEND_COUNT, ADDR_THROTTLE_COUNT,
                           ADDR_DROOP_PEAK};
  endfunction

  task automatic apb_idle();
    apb_random  = xorshift(apb_random);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = apb_random[0];
    apb_paddr   = apb_random[12:1];
    apb_pwdata  = xorshift(apb_random);
  endtask

  // pclk edges since presetn rose. The APB domain leaves its reset after the
  // fourth, so transfers set up earlier may wait longer.
  always @(posedge pclk) begin
    apb_run_edges <= presetn ? apb_run_edges + 1 : 0;
  end

  // The fabric's own reset ends a transfer at once, unless a test models a
  // master whose reset acts at its next pclk edge
  always @(negedge presetn) begin
    if (!apb_reset_at_edge) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
  end

  task automatic apb_transfer_phases(input  bit          write,
                                     input  logic [11:0] address,
                                     input  logic [31:0] wdata,
                                     output logic [31:0] rdata,
                                     output bit          error,
                                     output bit          aborted);
    int unsigned waited;
    bit          settled;
    rdata   = '0;
    error   = 1'b0;
    aborted = 1'b1;

    // Setup phase, in the cycle after the last access phase when chained
    if (!apb_chained) begin
      @(posedge pclk);
      #(APB_DELAY_NS);
    end
    if (!presetn) begin
      return;
    end
    settled     = apb_run_edges >= APB_RESET_EDGES;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;

    // Access phase
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      return;
    end
    #(APB_DELAY_NS);
    if (!presetn) begin
      return;
    end
    apb_penable = 1'b1;

    waited = 0;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        return;
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited > APB_TIMEOUT_EDGES) begin
        bench_fail($sformatf("APB access to %s (write %b) got no apb_pready in %0d pclk cycles",
                             register_name(address), write, APB_TIMEOUT_EDGES));
      end
    end
    rdata               = apb_prdata;
    error               = apb_pslverr;
    aborted             = 1'b0;
    apb_done_cycle      = cycle;
    if (!error && core_register(address) && settled) begin
      core_transfers = core_transfers + 1;
      if (waited > core_waited_max) begin
        core_waited_max = waited;
      end
      if (waited > APB_CORE_WAITS + int'(apb_chained)) begin
        bench_fail($sformatf("APB access to %s (write %b) took %0d wait cycles, expected at most %0d",
                             register_name(address), write, waited, APB_CORE_WAITS + int'(apb_chained)));
      end
    end
    last_progress_cycle = cycle;
    #(APB_DELAY_NS);
    apb_idle();
  endtask

  // One process runs every transfer, so the phases are compiled once and
  // not into each caller
  initial begin : apb_master
    apb_request = 1'b0;
    forever begin
      wait (apb_request);
      peak_transfer_begin(apb_request_write, apb_request_address, apb_request_wdata);
      alarm_transfer_begin(apb_request_write, apb_request_address, apb_request_wdata);
      apb_transfer_phases(apb_request_write, apb_request_address, apb_request_wdata,
                          apb_response_rdata, apb_response_error, apb_response_aborted);
      peak_transfer_end(apb_request_write, apb_request_address,
                        apb_response_rdata, apb_response_error, apb_response_aborted);
      alarm_transfer_end(apb_request_write, apb_request_address,
                         apb_response_rdata, apb_response_error, apb_response_aborted);
      apb_request = 1'b0;
      -> apb_finished;
    end
  end

  task automatic apb_transfer(input  bit          write,
                              input  logic [11:0] address,
                              input  logic [31:0] wdata,
                              output logic [31:0] rdata,
                              output bit          error,
                              output bit          aborted);
    if (apb_request) begin
      bench_fail($sformatf("APB transfer to %s requested while another is in progress", register_name(address)));
    end
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_wdata   = wdata;
    apb_request         = 1'b1;
    @(apb_finished);
    rdata   = apb_response_rdata;
    error   = apb_response_error;
    aborted = apb_response_aborted;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, '0, rdata, error, aborted);
    if (aborted || error) begin
      bench_fail($sformatf("APB read of %s: pslverr %b, aborted %b", register_name(address), error, aborted));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    apb_transfer(1'b1, address, wdata, rdata, error, aborted);
    if (aborted || error) begin
      bench_fail($sformatf("APB write of %h to %s: pslverr %b, aborted %b", wdata, register_name(address), error, aborted));
    end
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) !== (expected & mask)) begin
      bench_fail($sformatf("register %s read %h, expected %h (mask %h)", register_name(address), rdata, expected, mask));
    end
  endtask

  // Unmapped, unaligned and read-only targets, and core registers in reset
  task automatic check_error_read(input logic [11:0] address);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    apb_transfer(1'b0, address, '0, rdata, error, aborted);
    if (aborted || error !== 1'b1 || rdata !== '0) begin
      bench_fail($sformatf("APB read of %s: pslverr %b data %h, expected pslverr and 0", register_name(address), error, rdata));
    end
  endtask

  task automatic check_error_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    apb_transfer(1'b1, address, wdata, rdata, error, aborted);
    if (aborted || error !== 1'b1) begin
      bench_fail($sformatf("APB write of %h to %s: pslverr %b, expected pslverr", wdata, register_name(address), error));
    end
  endtask

  // ===========================================================================
  // DROOP_PEAK reference
  // ===========================================================================

  // A code above every value of the set replaces them
  function automatic logic [63:0] peak_step(input logic [63:0] values, input logic enable, input logic [5:0] code);
    logic [63:0] below;
    if (enable !== 1'b1 || values == '0) begin
      return values;
    end
    if ($isunknown(code)) begin
      return '1;
    end
    below = (64'd1 << code) - 64'd1;
    if ((values & below) == '0) begin
      return values;
    end
    return (values & ~below) | (64'd1 << code);
  endfunction

  // A write in this cycle, from any of the values
  function automatic logic [63:0] peak_load(input logic [63:0] values, input logic [5:0] data, input logic enable, input logic [5:0] code);
    if (values == '0) begin
      return '0;
    end
    return peak_step(64'd1 << data, enable, code);
  endfunction

  function automatic logic [63:0] peak_reset_rule(input logic [63:0] values);
    if (values == '0) begin
      return '0;
    end
    if (core_reset_cycles > RESET_ENTRY_CYCLES) begin
      return 64'd1;
    end
    if (core_reset_cycles > 0 || core_run_cycles <= RESET_EXIT_CYCLES) begin
      return values | 64'd1;
    end
    return values;
  endfunction

  function automatic string peak_set_text(input logic [63:0] values);
    string       text;
    logic [63:0] left;
    int          code;
    text = "";
    left = values;
    code = 0;
    while (left != '0) begin
      if (left[0]) begin
        text = {text, text == "" ? "" : " ", $sformatf("%0d", code)};
      end
      left = left >> 1;
      code = code + 1;
    end
    return {"{", text, "}"};
  endfunction

  // ===========================================================================
  // STATUS.ALARM reference
  // ===========================================================================

  // Bit v of a set is high when ALARM may be v. The alarm register high in
  // a cycle sets ALARM at the edge that ends it, whatever is written.
  function automatic logic [1:0] alarm_step(input logic [1:0] values, input logic alarm);
    if (values == '0) begin
      return values;
    end
    if ($isunknown(alarm)) begin
      return 2'b11;
    end
    return alarm ? 2'b10 : values;
  endfunction

  // A STATUS write in this cycle, from any of the values
  function automatic logic [1:0] alarm_load(input logic [1:0] values, input bit clear, input logic alarm);
    if (values == '0) begin
      return '0;
    end
    if (clear && alarm === 1'b0) begin
      return 2'b01;
    end
    return alarm_step(values, alarm);
  endfunction

  function automatic logic [1:0] alarm_reset_rule(input logic [1:0] values);
    if (values == '0) begin
      return '0;
    end
    if (core_reset_cycles > RESET_ENTRY_CYCLES) begin
      return 2'b01;
    end
    if (core_reset_cycles > 0 || core_run_cycles <= RESET_EXIT_CYCLES) begin
      return values | 2'b01;
    end
    return values;
  endfunction

  function automatic string alarm_set_text(input logic [1:0] values);
    case (values)
      2'b01:   return "{0}";
      2'b10:   return "{1}";
      2'b11:   return "{0 1}";
      default: return "{}";
    endcase
  endfunction

  // ===========================================================================
  // Register references
  // ===========================================================================

  // The enable is the sensor's en pin, which is CONFIG bit 0, the code is
  // pm_droop_code and the alarm is pm_droop_alarm, all as they stand in the
  // cycle that this edge ends.
  always @(posedge clk) begin : register_reference
    logic       enable;
    logic [5:0] code;
    logic       alarm;
    enable = rast_sensor_pkg::enable_pin;
    code   = pm_droop_code;
    alarm  = pm_droop_alarm;

    if (rst_n === 1'b1) begin
      core_reset_cycles = 0;
      if (core_run_cycles <= RESET_EXIT_CYCLES) begin
        core_run_cycles = core_run_cycles + 1;
      end
    end else begin
      core_run_cycles = 0;
      if (core_reset_cycles <= RESET_ENTRY_CYCLES) begin
        core_reset_cycles = core_reset_cycles + 1;
      end
    end

    if (peak_read_open) begin
      peak_read_values = peak_read_values | peak_values;
    end

    if (peak_write_open) begin
      peak_written = peak_reset_rule(peak_step(peak_written, enable, code)
                                     | peak_load(peak_pending, peak_write_data, enable, code));
      peak_pending = peak_reset_rule(peak_step(peak_pending, enable, code));
      peak_values  = peak_pending | peak_written;
    end else if (peak_timed && cycle == peak_timed_cycle) begin
      if (enable === 1'b1 && code > peak_timed_data) begin
        same_cycle_hits = same_cycle_hits + 1;
      end
      peak_values = peak_reset_rule(peak_load(peak_values, peak_timed_data, enable, code));
    end else begin
      peak_values = peak_reset_rule(peak_step(peak_values, enable, code));
    end

    if ($countones(peak_values) > peak_widest && rst_n === 1'b1 && core_run_cycles > RESET_EXIT_CYCLES) begin
      peak_widest = $countones(peak_values);
    end

    // STATUS.ALARM
    if (alarm_read_open) begin
      alarm_read_values = alarm_read_values | alarm_values;
    end

    if (alarm_write_open) begin
      alarm_written = alarm_reset_rule(alarm_step(alarm_written, alarm)
                                       | alarm_load(alarm_pending, alarm_write_clear, alarm));
      alarm_pending = alarm_reset_rule(alarm_step(alarm_pending, alarm));
      alarm_values  = alarm_pending | alarm_written;
    end else if (alarm_timed && cycle == alarm_timed_cycle) begin
      if (alarm === 1'b1 && alarm_timed_clear) begin
        alarm_hits = alarm_hits + 1;
      end
      alarm_values = alarm_reset_rule(alarm_load(alarm_values, alarm_timed_clear, alarm));
    end else begin
      alarm_values = alarm_reset_rule(alarm_step(alarm_values, alarm));
    end
  end

  // Every DROOP_PEAK transfer passes here. A write whose core cycle is not
  // known may land in any cycle of its transfer, and a read may return the
  // value of any cycle of its transfer.
  task automatic peak_transfer_begin(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    if (address != ADDR_DROOP_PEAK) begin
      return;
    end
    if (write) begin
      if (!peak_timed) begin
        peak_write_data = wdata[5:0];
        peak_pending    = peak_values;
        peak_written    = '0;
        peak_write_open = 1'b1;
      end
    end else begin
      peak_read_values = '0;
      peak_read_open   = 1'b1;
    end
  endtask

  task automatic peak_transfer_end(input bit          write,
                                   input logic [11:0] address,
                                   input logic [31:0] rdata,
                                   input bit          error,
                                   input bit          aborted);
    if (address != ADDR_DROOP_PEAK) begin
      return;
    end
    if (write) begin
      if (!peak_timed) begin
        // A write that ends in an error may still have been taken before
        // an APB reset, so both outcomes stay possible
        peak_write_open = 1'b0;
        if (error || aborted) begin
          peak_values = peak_pending | peak_written;
        end else begin
          peak_values = peak_written;
        end
        if (peak_values == '0) begin
          bench_fail("DROOP_PEAK write ended before the reference saw a clk cycle of it");
        end
      end
    end else begin
      peak_read_open = 1'b0;
      if (!error && !aborted && (rdata[31:6] !== '0 || peak_read_values[rdata[5:0]] !== 1'b1)) begin
        bench_fail($sformatf("DROOP_PEAK read %h, the reference allows %s over the transfer",
                             rdata, peak_set_text(peak_read_values)));
      end
    end
  endtask

  // Every STATUS transfer passes here, in the same way
  task automatic alarm_transfer_begin(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    if (address != ADDR_STATUS) begin
      return;
    end
    if (write) begin
      if (!alarm_timed) begin
        alarm_write_clear = wdata[2];
        alarm_pending     = alarm_values;
        alarm_written     = '0;
        alarm_write_open  = 1'b1;
      end
    end else begin
      alarm_read_values = '0;
      alarm_read_open   = 1'b1;
    end
  endtask

  task automatic alarm_transfer_end(input bit          write,
                                    input logic [11:0] address,
                                    input logic [31:0] rdata,
                                    input bit          error,
                                    input bit          aborted);
    if (address != ADDR_STATUS) begin
      return;
    end
    if (write) begin
      if (!alarm_timed) begin
        alarm_write_open = 1'b0;
        if (error || aborted) begin
          alarm_values = alarm_pending | alarm_written;
        end else begin
          alarm_values = alarm_written;
        end
        if (alarm_values == '0) begin
          bench_fail("STATUS write ended before the reference saw a clk cycle of it");
        end
      end
    end else begin
      alarm_read_open = 1'b0;
      if (!error && !aborted && (rdata[31:3] !== '0 || alarm_read_values[rdata[2]] !== 1'b1)) begin
        bench_fail($sformatf("STATUS read %h, the reference allows ALARM %s over the transfer",
                             rdata, alarm_set_text(alarm_read_values)));
      end
    end
  endtask

  // A directed step, where the reference must hold exactly the expected code
  task automatic check_peak(input logic [5:0] expected);
    repeat (PEAK_SETTLE_CYCLES) @(posedge clk);
    if (peak_values !== (64'd1 << expected)) begin
      bench_fail($sformatf("DROOP_PEAK reference holds %s, the test expects %0d",
                           peak_set_text(peak_values), expected));
    end
    check_read(ADDR_DROOP_PEAK, 32'(expected));
  endtask

  // Reads DROOP_PEAK, checked by the reference alone
  task automatic check_peak_reference();
    logic [31:0] rdata;
    apb_read(ADDR_DROOP_PEAK, rdata);
  endtask

  // A directed step, where the reference must hold exactly the expected bit
  task automatic check_alarm(input bit expected);
    logic [31:0] status;
    repeat (PEAK_SETTLE_CYCLES) @(posedge clk);
    if (alarm_values !== (expected ? 2'b10 : 2'b01)) begin
      bench_fail($sformatf("STATUS.ALARM reference holds %s, the test expects %0d",
                           alarm_set_text(alarm_values), expected));
    end
    apb_read(ADDR_STATUS, status);
    if (status[2] !== expected) begin
      bench_fail($sformatf("STATUS read %h, expected ALARM %0d", status, expected));
    end
  endtask

  // Sets the droop level and waits until pm_droop_code shows it
  task automatic droop_step(input int unsigned level);
    set_droop(level);
    repeat (PEAK_SETTLE_CYCLES) @(posedge clk);
    if (pm_droop_code !== 6'(level)) begin
      bench_fail($sformatf("pm_droop_code is %0d, %0d cycles after droop level %0d", pm_droop_code, PEAK_SETTLE_CYCLES, level));
    end
  endtask

  // ===========================================================================
  // Timed writes
  // ===========================================================================

  function automatic longint clk_phase_ps(input longint time_ps);
    longint half_ps;
    longint phase;
    half_ps = longint'(period_ns * 500.0);
    phase   = (time_ps - half_ps) % (2 * half_ps);
    if (phase < 0) begin
      phase = phase + 2 * half_ps;
    end
    return phase;
  endfunction

  function automatic longint clk_edge_distance_ps(input longint time_ps);
    longint period_ps;
    longint phase;
    period_ps = 2 * longint'(period_ns * 500.0);
    phase     = clk_phase_ps(time_ps);
    return phase < period_ps - phase ? phase : period_ps - phase;
  endfunction

  // Waits for a pclk edge from which the next transfer may start. With match
  // set, the edge must have the phase of the calibrated anchor.
  task automatic find_anchor(input bit match, output longint anchor_cycle);
    real    now_ns;
    longint now_ps;
    longint pclk_ps;
    bit     found;
    pclk_ps = longint'(PCLK_HALF_NS * 2000.0);
    found   = 1'b0;
    for (int unsigned edges = 1; !found; edges++) begin
      @(posedge pclk);
      if (edges > ANCHOR_SEARCH_EDGES) begin
        bench_fail($sformatf("no pclk edge in %0d has a usable phase against clk", ANCHOR_SEARCH_EDGES));
      end
      // Through a real, because Verilator rounds $realtime inside the product
      now_ns = $realtime;
      now_ps = longint'(now_ns * 1000.0);
      found  = edges >= ANCHOR_IDLE_EDGES;
      if (match && clk_phase_ps(now_ps) != anchor_phase_ps) begin
        found = 1'b0;
      end
      for (int step = 0; step <= int'(ANCHOR_EDGES); step++) begin
        if (clk_edge_distance_ps(now_ps + step * pclk_ps) < ANCHOR_GUARD_PS) begin
          found = 1'b0;
        end
      end
      if (found && !match) begin
        anchor_phase_ps = clk_phase_ps(now_ps);
      end
    end
    anchor_cycle = cycle;
  endtask

  // First cycle in which the sensor's en or thresh pin differs from before
  task automatic watch_config_pins();
    logic       enable_before;
    logic [5:0] threshold_before;
    enable_before    = rast_sensor_pkg::enable_pin;
    threshold_before = rast_sensor_pkg::threshold_pin;
    pin_change_cycle = -1;
    while (pin_change_cycle < 0) begin
      @(negedge clk);
      if (rast_sensor_pkg::enable_pin !== enable_before || rast_sensor_pkg::threshold_pin !== threshold_before) begin
        pin_change_cycle = cycle;
      end
    end
  endtask

  // The core's write cycle, counted from the anchor, from a CONFIG write
  // seen at the sensor pins in the cycle after it
  task automatic calibrate_anchor(input logic [31:0] config_value);
    longint anchor_cycle;
    if (config_value[13:8] === rast_sensor_pkg::threshold_pin) begin
      bench_fail("the calibration write does not change the alarm threshold");
    end
    find_anchor(1'b0, anchor_cycle);
    fork
      watch_config_pins();
    join_none
    apb_write(ADDR_CONFIG, config_value);
    wait (pin_change_cycle >= 0);
    anchor_write_offset = pin_change_cycle - 1 - anchor_cycle;
    anchor_done_offset  = apb_done_cycle - anchor_cycle;
    $display("anchor at clk phase %0d ps: the core takes the write %0d cycles after it, the transfer ends after %0d",
             anchor_phase_ps, anchor_write_offset, anchor_done_offset);
  endtask

  // Cycles from a droop level to pm_droop_code
  task automatic measure_droop_latency(input int unsigned level);
    longint set_cycle;
    set_droop(level);
    set_cycle = cycle;
    while (pm_droop_code !== 6'(level)) begin
      @(negedge clk);
      if (cycle - set_cycle > 8) begin
        bench_fail($sformatf("pm_droop_code did not reach droop level %0d in 8 cycles", level));
      end
    end
    droop_latency = int'(cycle - set_cycle);
    $display("pm_droop_code follows the droop level after %0d cycles", droop_latency);
  endtask

  // Cycles from a droop level to pm_droop_alarm, which must match the code's
  task automatic measure_alarm_latency(input int unsigned level);
    longint set_cycle;
    int     latency;
    set_droop(level);
    set_cycle = cycle;
    while (pm_droop_alarm !== 1'b1) begin
      @(negedge clk);
      if (cycle - set_cycle > 8) begin
        bench_fail($sformatf("pm_droop_alarm did not rise in 8 cycles of droop level %0d", level));
      end
    end
    latency = int'(cycle - set_cycle);
    $display("pm_droop_alarm follows the droop level after %0d cycles", latency);
    if (latency != droop_latency) begin
      bench_fail($sformatf("pm_droop_alarm follows the droop level after %0d cycles, pm_droop_code after %0d",
                           latency, droop_latency));
    end
  endtask

  task automatic droop_pulse(input longint at_cycle, input int unsigned level, input int unsigned base);
    @(negedge clk);
    while (cycle < at_cycle) begin
      @(negedge clk);
    end
    if (cycle != at_cycle) begin
      bench_fail($sformatf("droop pulse for cycle %0d came too late", at_cycle));
    end
    rast_sensor_pkg::droop_level = level;
    @(negedge clk);
    rast_sensor_pkg::droop_level = base;
    pulse_done = 1'b1;
  endtask

  // Mostly low levels, changing now and then, with rare spikes
  task automatic random_droop_levels();
    logic [31:0] level_random;
    level_random = 32'h9E37_79B9 ^ seed;
    while (random_levels_on) begin
      @(negedge clk);
      level_random = xorshift(level_random);
      if (level_random[5:0] == 6'd0) begin
        rast_sensor_pkg::droop_level = 16 + level_random[15:8] % 46;
      end else if (level_random[8:6] == 3'd0) begin
        rast_sensor_pkg::droop_level = level_random[19:16];
      end
    end
  endtask

  // A write in a predicted core cycle, with pm_droop_code at code for the
  // one cycle that lies offset cycles from it and at base otherwise. Every
  // core register is written through the same crossing, so the calibrated
  // cycle holds for DROOP_PEAK and STATUS too. A CONFIG write must change a
  // sensor pin, which confirms the prediction each time.
  task automatic timed_write(input logic [11:0] address,
                             input logic [31:0] data,
                             input int unsigned code,
                             input int          offset,
                             input int unsigned base);
    longint      anchor_cycle;
    longint      write_cycle;
    longint      pulse_cycle;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;

    find_anchor(1'b1, anchor_cycle);
    write_cycle = anchor_cycle + anchor_write_offset;
    timed_cycle = write_cycle;
    pulse_cycle = write_cycle + longint'(offset) - longint'(droop_latency);
    if (pulse_cycle <= cycle + 1) begin
      bench_fail($sformatf("timed write: the droop pulse for cycle %0d cannot be set from cycle %0d", pulse_cycle, cycle));
    end
    if (address == ADDR_DROOP_PEAK) begin
      peak_timed_cycle = write_cycle;
      peak_timed_data  = data[5:0];
      peak_timed       = 1'b1;
    end
    if (address == ADDR_STATUS) begin
      alarm_timed_cycle = write_cycle;
      alarm_timed_clear = data[2];
      alarm_timed       = 1'b1;
    end
    pulse_done = 1'b0;
    fork
      droop_pulse(pulse_cycle, code, base);
      if (address == ADDR_CONFIG) begin
        watch_config_pins();
      end
    join_none

    apb_transfer(1'b1, address, data, rdata, error, aborted);
    if (error || aborted) begin
      bench_fail($sformatf("timed write of %h to %s: pslverr %b, aborted %b", data, register_name(address), error, aborted));
    end
    if (apb_done_cycle - anchor_cycle != anchor_done_offset) begin
      bench_fail($sformatf("timed write to %s ended %0d cycles after its anchor, the calibration %0d",
                           register_name(address), apb_done_cycle - anchor_cycle, anchor_done_offset));
    end
    wait (pulse_done);
    if (address == ADDR_CONFIG) begin
      wait (pin_change_cycle >= 0);
      if (pin_change_cycle != write_cycle + 1) begin
        bench_fail($sformatf("timed CONFIG write reached the sensor pins in cycle %0d, predicted %0d",
                             pin_change_cycle, write_cycle + 1));
      end
    end
    peak_timed  = 1'b0;
    alarm_timed = 1'b0;
  endtask

  // A DROOP_PEAK read in a predicted core cycle, with pm_droop_code at code
  // for the one cycle that lies offset cycles from it and at 0 otherwise.
  // Reads and writes are taken by the core in the same cycle from anchors
  // of the same phase, so the calibration of timed writes holds. The read
  // returns the register's value in its core cycle (Interface, Section 4),
  // which a code in an earlier cycle has already raised and a code in that
  // cycle or later has not.
  task automatic timed_read(input int unsigned code, input int offset, input logic [5:0] expected);
    longint      anchor_cycle;
    longint      read_cycle;
    longint      pulse_cycle;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;

    find_anchor(1'b1, anchor_cycle);
    read_cycle  = anchor_cycle + anchor_write_offset;
    pulse_cycle = read_cycle + longint'(offset) - longint'(droop_latency);
    if (pulse_cycle <= cycle + 1) begin
      bench_fail($sformatf("timed read: the droop pulse for cycle %0d cannot be set from cycle %0d", pulse_cycle, cycle));
    end
    pulse_done = 1'b0;
    fork
      droop_pulse(pulse_cycle, code, 0);
    join_none

    apb_transfer(1'b0, ADDR_DROOP_PEAK, '0, rdata, error, aborted);
    if (error || aborted) begin
      bench_fail($sformatf("timed read of DROOP_PEAK: pslverr %b, aborted %b", error, aborted));
    end
    if (apb_done_cycle - anchor_cycle != anchor_done_offset) begin
      bench_fail($sformatf("timed read of DROOP_PEAK ended %0d cycles after its anchor, the calibration %0d",
                           apb_done_cycle - anchor_cycle, anchor_done_offset));
    end
    if (read_cycle + longint'(offset) >= apb_done_cycle) begin
      bench_fail($sformatf("timed read: the code's cycle %0d is not before the transfer's end in cycle %0d",
                           read_cycle + longint'(offset), apb_done_cycle));
    end
    wait (pulse_done);
    if (rdata !== 32'(expected)) begin
      bench_fail($sformatf("timed DROOP_PEAK read with code %0d %0d cycles from its core cycle read %h, expected %0d",
                           code, offset, rdata, expected));
    end
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  task automatic clear_case_memory();
    for (int i = 0; i < MAX_BEATS; i++) begin
      in_beats[i]  = '1;
      out_beats[i] = '1;
    end
  endtask

  // Reads NAME.in.hex, NAME.out.hex and NAME.count.hex from tests/cases/ at
  // the given offsets. Both memories are preset to all ones, so a missing,
  // short or long file shows up against the beat counts.
  task automatic load_case(input int slot, input string name, input int unsigned in_offset, input int unsigned out_offset);
    string       prefix;
    logic [31:0] counts [4];
    int unsigned in_count;
    int unsigned out_count;
    int unsigned lasts;

    prefix = {"tests/cases/", name};
    for (int i = 0; i < 4; i++) begin
      counts[i] = '1;
    end
    $readmemh({prefix, ".count.hex"}, counts);
    for (int i = 0; i < 4; i++) begin
      if (counts[i] === '1) begin
        bench_fail($sformatf("%s.count.hex is missing or has fewer than four lines", name));
      end
    end
    in_count  = counts[0];
    out_count = counts[1];
    if (in_count == 0 || in_offset + in_count >= MAX_BEATS || out_offset + out_count >= MAX_BEATS) begin
      bench_fail($sformatf("case %s: %0d input and %0d output beats do not fit the bench", name, in_count, out_count));
    end
    if (out_count % 64 != 0 || counts[3] > 1) begin
      bench_fail($sformatf("case %s: %0d output beats or overflow flag %0d is malformed", name, out_count, counts[3]));
    end

    $readmemh({prefix, ".in.hex"}, in_beats, in_offset);
    $readmemh({prefix, ".out.hex"}, out_beats, out_offset);
    if (in_beats[in_offset + in_count - 1] === '1 || in_beats[in_offset + in_count] !== '1) begin
      bench_fail($sformatf("%s.in.hex is missing or does not hold exactly %0d beats", name, in_count));
    end
    if (out_count != 0 && (out_beats[out_offset + out_count - 1] === '1 || out_beats[out_offset + out_count] !== '1)) begin
      bench_fail($sformatf("%s.out.hex is missing or does not hold exactly %0d beats", name, out_count));
    end
    lasts = 0;
    for (int unsigned i = 0; i < out_count; i++) begin
      if (out_beats[out_offset + i][143] !== 1'b0 || out_beats[out_offset + i][142] !== (i % 64 == 63)) begin
        bench_fail($sformatf("%s.out.hex beat %0d has a wrong px_last or top bit", name, i));
      end
      lasts = lasts + out_beats[out_offset + i][142];
    end

    cases[slot].name         = name;
    cases[slot].in_base      = in_offset;
    cases[slot].in_count     = in_count;
    cases[slot].out_base     = out_offset;
    cases[slot].out_count    = out_count;
    cases[slot].tiles        = lasts;
    cases[slot].blends       = counts[2];
    cases[slot].overflow     = counts[3][0];
    cases[slot].blend_start  = '0;
    cases[slot].tile_start   = '0;
    cases[slot].status_start = '0;
    cases[slot].start_cycle  = 0;
  endtask

  task automatic set_handshakes(input int unsigned valid_pct,
                                input int unsigned ready_pct,
                                input int unsigned burst_permille = 0,
                                input int unsigned burst_min      = 1,
                                input int unsigned burst_max      = 1);
    gs_valid_pct      = valid_pct;
    px_ready_pct      = ready_pct;
    px_burst_permille = burst_permille;
    px_burst_min      = burst_min;
    px_burst_max      = burst_max;
  endtask

  // Pointers move between clk edges, away from the stream processes
  task automatic point_streams(input int slot);
    @(posedge clk);
    #(0.3 * period_ns);
    out_case   = cases[slot].name;
    out_base   = cases[slot].out_base;
    out_next   = cases[slot].out_base;
    out_end    = cases[slot].out_base + cases[slot].out_count;
    tiles_seen = 0;
    in_first   = cases[slot].in_base;
    in_next    = cases[slot].in_base;
    in_end     = cases[slot].in_base + cases[slot].in_count;
    gs_hold    = 1'b0;
    cases[slot].start_cycle = cycle;
  endtask

  task automatic begin_case(input int slot);
    apb_read(ADDR_BLEND_COUNT, cases[slot].blend_start);
    apb_read(ADDR_TILE_COUNT, cases[slot].tile_start);
    apb_read(ADDR_STATUS, cases[slot].status_start);
    point_streams(slot);
  endtask

  task automatic wait_case_streams(input int slot);
    wait (in_next == cases[slot].in_base + cases[slot].in_count &&
          out_next == cases[slot].out_base + cases[slot].out_count);
  endtask

  // Windows in which every lane clock gate must stay closed, set between
  // clk edges
  task automatic idle_window_begin();
    @(posedge clk);
    #(0.3 * period_ns);
    lanes_idle = 1'b1;
  endtask

  task automatic idle_window_end();
    @(posedge clk);
    #(0.3 * period_ns);
    lanes_idle = 1'b0;
  endtask

  // Checks the counters over the case once every beat has left, with the
  // lanes idle
  task automatic end_case(input int slot, input bit expected_overflow);
    logic [31:0] blends;
    logic [31:0] tiles;
    logic [31:0] status;
    longint      cycles;

    wait_case_streams(slot);
    cycles = last_output_cycle - cases[slot].start_cycle;
    repeat (IDLE_SETTLE_EDGES) @(posedge clk);
    idle_window_begin();
    repeat (EXTRA_BEAT_WINDOW - IDLE_SETTLE_EDGES) @(posedge clk);

    apb_read(ADDR_BLEND_COUNT, blends);
    if (blends - cases[slot].blend_start !== cases[slot].blends) begin
      bench_fail($sformatf("case %s: BLEND_COUNT rose by %0d, expected %0d",
                           cases[slot].name, blends - cases[slot].blend_start, cases[slot].blends));
    end
    apb_read(ADDR_TILE_COUNT, tiles);
    if (tiles - cases[slot].tile_start !== cases[slot].tiles) begin
      bench_fail($sformatf("case %s: TILE_COUNT rose by %0d, expected %0d",
                           cases[slot].name, tiles - cases[slot].tile_start, cases[slot].tiles));
    end
    apb_read(ADDR_STATUS, status);
    if (status[0] !== expected_overflow) begin
      bench_fail($sformatf("case %s: STATUS.OVERFLOW is %b, expected %b", cases[slot].name, status[0], expected_overflow));
    end
    idle_window_end();
    $display("case %s: %0d input beats, %0d output beats, %0d tiles, %0d blends in %0d cycles",
             cases[slot].name, cases[slot].in_count, cases[slot].out_count, cases[slot].tiles,
             cases[slot].blends, cycles);
  endtask

  task automatic play_case(input string name,
                           input int unsigned valid_pct,
                           input int unsigned ready_pct,
                           input int unsigned burst_permille = 0,
                           input int unsigned burst_min      = 1,
                           input int unsigned burst_max      = 1);
    clear_case_memory();
    load_case(0, name, 0, 0);
    set_handshakes(valid_pct, ready_pct, burst_permille, burst_min, burst_max);
    begin_case(0);
    end_case(0, cases[0].overflow | cases[0].status_start[0]);
  endtask

  // ===========================================================================
  // Resets and droop
  // ===========================================================================

  task automatic reset_all();
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (8) @(posedge clk);
        #(0.37 * period_ns);
        rst_n      = 1'b1;
        monitor_on = 1'b1;
      end
      begin
        repeat (5) @(posedge pclk);
        #1.1;
        presetn = 1'b1;
      end
    join
    repeat (20) @(posedge pclk);
  endtask

  // The sensor model registers the level at the next clk edge
  task automatic set_droop(input int unsigned level);
    @(negedge clk);
    rast_sensor_pkg::droop_level = level;
  endtask

  // One cycle of the alarm register, from one cycle of a high level
  task automatic single_alarm(input int unsigned level, input int unsigned base);
    alarm_first_cycle = -1;
    alarm_last_cycle  = -1;
    alarm_watch_on    = 1'b1;
    set_droop(level);
    set_droop(base);
    repeat (ALARM_SETTLE_EDGES) @(posedge clk);
    alarm_watch_on = 1'b0;
    if (alarm_first_cycle < 0 || alarm_last_cycle != alarm_first_cycle) begin
      bench_fail($sformatf("one cycle of droop level %0d gave pm_droop_alarm high from cycle %0d to %0d",
                           level, alarm_first_cycle, alarm_last_cycle));
    end
  endtask

  task automatic core_reset_begin();
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_end();
    @(posedge clk);
    #(0.45 * period_ns);
    rst_n = 1'b1;
  endtask

  // An APB reset with no transfer in flight
  task automatic apb_reset();
    @(posedge pclk);
    #1.7;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #0.9;
    presetn = 1'b1;
  endtask

  // Starts a write that presetn interrupts in its setup phase (edges < 0) or
  // after the given number of access-phase edges, then releases presetn.
  task automatic interrupted_write(input logic [11:0] address, input logic [31:0] wdata, input int edges);
    string phase;
    background_done = 1'b0;
    fork
      begin
        apb_transfer(1'b1, address, wdata, background_rdata, background_error, background_aborted);
        background_done = 1'b1;
      end
    join_none
    if (edges < 0) begin
      wait (apb_psel === 1'b1);
    end else begin
      wait (apb_psel === 1'b1 && apb_penable === 1'b1);
      repeat (edges) @(posedge pclk);
    end
    #1.7;
    presetn = 1'b0;
    wait (background_done);
    if (edges < 0) begin
      phase = "setup";
    end else begin
      phase = "access";
    end
    if (background_aborted) begin
      $display("presetn asserted in the %s phase of a write of %h to %s", phase, wdata, register_name(address));
    end else begin
      $display("note: the write of %h to %s completed before presetn", wdata, register_name(address));
    end
    repeat (6) @(posedge pclk);
    #0.9;
    presetn = 1'b1;
  endtask

  // ===========================================================================
  // Register crossing against resets
  // ===========================================================================

  // Short core resets racing a THROTTLE_HOLD write set up at one of the first
  // pclk edges after rst_n falls. A refused write leaves the reset value.
  task automatic core_reset_write_race();
    logic [31:0] rdata;
    logic [31:0] expected;
    bit          write_error;
    bit          write_aborted;
    bit          read_error;
    bit          read_aborted;
    realtime     pclk_edge;
    real         fall_ns;
    int unsigned setup_edge;
    int unsigned trials;
    int unsigned refused;
    int unsigned failures;

    trials   = 0;
    refused  = 0;
    failures = 0;
    for (int unsigned pulse = RACE_PULSE_MIN; pulse <= RACE_PULSE_MAX; pulse++) begin
      for (int unsigned step = 0; step < RACE_PHASE_STEPS; step++) begin
        setup_edge = 1 + (pulse + step) % RACE_SETUP_EDGES;
        apb_write(ADDR_THROTTLE_HOLD, HOLD_KNOWN);

        @(posedge pclk);
        pclk_edge = $realtime;
        repeat (step / 2 + 1) @(posedge clk);
        #((0.25 + 0.5 * (step % 2)) * period_ns);
        rst_n   = 1'b0;
        fall_ns = $realtime - pclk_edge;

        fork
          begin
            repeat (setup_edge - 1) @(posedge pclk);
            apb_transfer(1'b1, ADDR_THROTTLE_HOLD, HOLD_RACED, rdata, write_error, write_aborted);
          end
          begin
            #(pulse * period_ns);
            rst_n = 1'b1;
            repeat (RESET_WINDOW_CLK_EDGES) @(posedge clk);
            repeat (RESET_WINDOW_PCLK_EDGES) @(posedge pclk);
          end
        join

        // Read-back
        apb_transfer(1'b0, ADDR_THROTTLE_HOLD, '0, rdata, read_error, read_aborted);
        expected = write_error ? HOLD_RESET : HOLD_RACED;
        trials   = trials + 1;
        refused  = refused + int'(write_error);
        if (write_aborted || read_aborted || read_error || rdata !== expected) begin
          failures = failures + 1;
          $display("FAIL core reset of %0d clk cycles falling %0.3f ns after a pclk edge, THROTTLE_HOLD write set up at pclk edge %0d after the fall: write pslverr %b aborted %b, read-back %h pslverr %b aborted %b, expected %h",
                   pulse, fall_ns, setup_edge, write_error, write_aborted, rdata, read_error, read_aborted, expected);
        end
      end
    end

    $display("core reset against a THROTTLE_HOLD write: %0d trials, %0d writes refused, %0d failed", trials, refused, failures);
    if (failures != 0) begin
      bench_fail($sformatf("%0d of %0d THROTTLE_HOLD writes around a short core reset broke the crossing", failures, trials));
    end
  endtask

  // APB resets that fall in the setup phase of a TILE_COUNT read directly
  // after a DROOP_PEAK read. The master drops the transfer at its next edge
  // and leaves a THROTTLE_HOLD write pattern on the idle bus, which no
  // transfer holds and the slave must not apply.
  task automatic apb_reset_idle_bus();
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    real         fall_ns;
    int unsigned failures;

    failures = 0;
    apb_write(ADDR_THROTTLE_HOLD, HOLD_KNOWN);
    apb_reset_at_edge = 1'b1;
    for (int unsigned trial = 0; trial < IDLE_BUS_TRIALS; trial++) begin
      fall_ns = IDLE_BUS_FIRST_NS + trial * IDLE_BUS_STEP_NS;

      // presetn falls after the read's last edge and rises four cycles later
      fork
        begin
          do begin
            @(posedge pclk);
          end while (!(apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1));
          #(fall_ns);
          presetn = 1'b0;
          #(APB_RESET_EDGES * 2.0 * PCLK_HALF_NS);
          presetn = 1'b1;
        end
      join_none
      apb_read(ADDR_DROOP_PEAK, rdata);

      // Setup phase, then the idle bus from the next edge
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_paddr   = ADDR_TILE_COUNT;
      @(posedge pclk);
      #(APB_DELAY_NS);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_paddr   = ADDR_THROTTLE_HOLD;
      apb_pwrite  = 1'b1;
      apb_pwdata  = IDLE_BUS_WDATA;

      wait (presetn === 1'b1);
      repeat (APB_RESET_EDGES) @(posedge pclk);
      apb_transfer(1'b0, ADDR_THROTTLE_HOLD, '0, rdata, error, aborted);
      if (error || aborted || rdata !== HOLD_KNOWN) begin
        failures = failures + 1;
        $display("FAIL presetn falling %0.3f ns after a DROOP_PEAK read, in the setup phase of a TILE_COUNT read: THROTTLE_HOLD reads %h pslverr %b aborted %b, expected %h",
                 fall_ns, rdata, error, aborted, HOLD_KNOWN);
        apb_write(ADDR_THROTTLE_HOLD, HOLD_KNOWN);
      end
    end
    apb_reset_at_edge = 1'b0;

    $display("APB reset after a core read: %0d trials, %0d failed", IDLE_BUS_TRIALS, failures);
    if (failures != 0) begin
      bench_fail($sformatf("%0d of %0d APB resets after a core read wrote THROTTLE_HOLD from the idle bus", failures, IDLE_BUS_TRIALS));
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Sustained workload and blend rate
  task automatic run_workload();
    longint cycles;
    longint window;
    longint blends;
    longint rate;

    clear_case_memory();
    load_case(0, "workload", 0, 0);
    if (cases[0].tiles < 3) begin
      bench_fail("workload needs at least three tiles for its steady window");
    end
    set_handshakes(97, 100);
    begin_case(0);

    // Steady window from the first tile's last beat to the last tile but one
    window_done = 1'b0;
    fork
      begin
        wait (tiles_seen >= 1);
        apb_read(ADDR_BLEND_COUNT, window_blends[0]);
        window_cycles[0] = apb_done_cycle;
        wait (tiles_seen >= cases[0].tiles - 1);
        apb_read(ADDR_BLEND_COUNT, window_blends[1]);
        window_cycles[1] = apb_done_cycle;
        window_done = 1'b1;
      end
    join_none
    wait (window_done);
    end_case(0, cases[0].overflow);

    if (window_blends[0] - cases[0].blend_start > cases[0].blends ||
        window_blends[1] - cases[0].blend_start > cases[0].blends ||
        window_blends[1] < window_blends[0]) begin
      bench_fail($sformatf("BLEND_COUNT read %0d and %0d in the window, outside 0 to %0d over the case",
                           window_blends[0] - cases[0].blend_start, window_blends[1] - cases[0].blend_start, cases[0].blends));
    end
    window = window_cycles[1] - window_cycles[0];
    blends = longint'(window_blends[1]) - longint'(window_blends[0]);
    if (window <= 0) begin
      bench_fail("workload steady window is empty");
    end
    rate   = (100 * blends) / (LANES * window);
    cycles = last_output_cycle - cases[0].start_cycle;
    $display("steady window: %0d blends in %0d cycles over %0d lanes", blends, window, LANES);
    $display("FIGURE blend_rate_pct %0d", rate);
    $display("FIGURE cycles %0d", cycles);
  endtask

  // Droop alarm, throttle latency, hold and release
  task automatic run_alarm();
    int          alarm_offset;
    int          ack_offset;
    int          release_offset;
    logic [31:0] blends_first;
    logic [31:0] blends_second;

    // Disabled sensor raises nothing
    apb_write(ADDR_CONFIG, ALARM_THRESHOLD << 8);
    check_read(ADDR_CONFIG, ALARM_THRESHOLD << 8);
    apb_write(ADDR_THROTTLE_HOLD, ALARM_HOLD);
    check_read(ADDR_THROTTLE_HOLD, ALARM_HOLD);
    set_droop(ALARM_LEVEL);
    repeat (40) begin
      @(posedge clk);
      if (pm_droop_alarm !== 1'b0 || pm_throttle_ack !== 1'b0) begin
        bench_fail("alarm or throttle with the sensor disabled");
      end
    end
    check_read(ADDR_STATUS, 32'h0, STATUS_ALARM);
    set_droop(0);
    repeat (8) @(posedge clk);
    check_read(ADDR_DROOP_PEAK, 32'h0);
    apb_write(ADDR_CONFIG, (ALARM_THRESHOLD << 8) | 1);
    check_read(ADDR_CONFIG, (ALARM_THRESHOLD << 8) | 1);
    repeat (8) @(posedge clk);
    if (pm_droop_code !== 6'd0 || pm_droop_alarm !== 1'b0) begin
      bench_fail($sformatf("droop code %0d alarm %b before any droop", pm_droop_code, pm_droop_alarm));
    end

    clear_case_memory();
    load_case(0, "alarm", 0, 0);
    set_handshakes(97, 100);
    begin_case(0);
    wait (in_next >= cases[0].in_count / 2 && out_next >= cases[0].out_count / 4);
    if (pm_throttle_ack !== 1'b0) begin
      bench_fail("pm_throttle_ack high before the droop");
    end

    // Alarm edge and latency at the ports
    @(posedge clk);
    #(0.3 * period_ns);
    throttled_beats = 0;
    set_droop(ALARM_LEVEL);
    @(posedge clk);
    alarm_offset = -1;
    ack_offset   = -1;
    for (int i = 1; i <= 16 && ack_offset < 0; i++) begin
      @(posedge clk);
      if (alarm_offset < 0 && pm_droop_alarm === 1'b1) begin
        alarm_offset = i - 1;
      end
      if (pm_throttle_ack === 1'b1) begin
        ack_offset = i - 1;
      end
    end
    if (ack_offset < 0) begin
      bench_fail("pm_throttle_ack did not rise within 15 cycles of the alarm");
    end
    $display("sensor alarm at edge 0, pm_droop_alarm at edge %0d, pm_throttle_ack at edge %0d", alarm_offset, ack_offset);
    $display("FIGURE alarm_latency_cycles %0d", ack_offset);
    if (ack_offset > ALARM_LIMIT_CYCLES) begin
      bench_fail($sformatf("alarm latency %0d cycles is above %0d", ack_offset, ALARM_LIMIT_CYCLES));
    end
    if (alarm_offset < 1 || alarm_offset > ack_offset) begin
      bench_fail($sformatf("pm_droop_alarm rose at edge %0d, expected one register after the sensor", alarm_offset));
    end
    if (pm_droop_code !== 6'(ALARM_LEVEL)) begin
      bench_fail($sformatf("pm_droop_code is %0d during the droop, expected %0d", pm_droop_code, ALARM_LEVEL));
    end

    // Lanes held
    check_read(ADDR_STATUS, STATUS_THROTTLE | STATUS_ALARM, STATUS_THROTTLE | STATUS_ALARM);
    apb_read(ADDR_BLEND_COUNT, blends_first);
    repeat (50) @(posedge clk);
    apb_read(ADDR_BLEND_COUNT, blends_second);
    if (blends_second !== blends_first) begin
      bench_fail($sformatf("BLEND_COUNT advanced from %0d to %0d while throttled", blends_first, blends_second));
    end
    check_read(ADDR_THROTTLE_COUNT, 32'd1, 32'hFFFF);

    // A dip shorter than the hold keeps the lanes stopped
    set_droop(0);
    repeat (ALARM_HOLD / 2) begin
      @(posedge clk);
      if (pm_throttle_ack !== 1'b1) begin
        bench_fail("lanes reopened during a dip shorter than THROTTLE_HOLD");
      end
    end
    set_droop(ALARM_LEVEL);
    repeat (ALARM_HOLD + 8) begin
      @(posedge clk);
      if (pm_throttle_ack !== 1'b1) begin
        bench_fail("lanes reopened while the droop persisted");
      end
    end

    // Release after the hold
    set_droop(0);
    @(posedge clk);
    release_offset = -1;
    for (int i = 1; i <= ALARM_HOLD + 16 && release_offset < 0; i++) begin
      @(posedge clk);
      if (pm_throttle_ack === 1'b0) begin
        release_offset = i - 1;
      end
    end
    $display("alarm low at edge 0, pm_throttle_ack fell at edge %0d, THROTTLE_HOLD %0d", release_offset, ALARM_HOLD);
    if (release_offset != int'(ALARM_HOLD + ALARM_RELEASE_EDGES)) begin
      bench_fail($sformatf("lanes reopened at edge %0d after the alarm fell, expected %0d",
                           release_offset, ALARM_HOLD + ALARM_RELEASE_EDGES));
    end
    if (pm_droop_alarm !== 1'b0 || pm_droop_code !== 6'd0) begin
      bench_fail($sformatf("pm_droop_alarm %b code %0d after the droop cleared", pm_droop_alarm, pm_droop_code));
    end
    $display("%0d lit beats left while throttled (limit %0d)", throttled_beats, DRAIN_SLACK_BEATS);
    if (throttled_beats > DRAIN_SLACK_BEATS) begin
      bench_fail($sformatf("%0d lit beats left while every lane clock was stopped", throttled_beats));
    end

    end_case(0, cases[0].overflow);
    check_read(ADDR_STATUS, STATUS_ALARM, STATUS_THROTTLE | STATUS_ALARM);
    check_read(ADDR_THROTTLE_COUNT, 32'd1, 32'hFFFF);
    check_read(ADDR_DROOP_PEAK, ALARM_LEVEL);
  endtask

  // Random output back-pressure, and an input that ends under it
  task automatic run_backpressure();
    logic [31:0] blends_now;
    logic [31:0] blends_before;
    int unsigned steady_polls;
    longint      hold_start;

    clear_case_memory();
    load_case(0, "backpressure", 0, 0);
    set_handshakes(80, 60, 4, 20, 150);
    begin_case(0);

    // The lanes finish (or block on the drain) while px_ready stays low
    wait (in_next == cases[0].in_count);
    @(posedge clk);
    #(0.3 * period_ns);
    px_hold_low = 1'b1;
    hold_start  = cycle;
    steady_polls  = 0;
    blends_before = '1;
    while (steady_polls < 3) begin
      apb_read(ADDR_BLEND_COUNT, blends_now);
      if (blends_now - cases[0].blend_start == cases[0].blends) begin
        break;
      end
      if (blends_now - cases[0].blend_start > cases[0].blends) begin
        bench_fail($sformatf("BLEND_COUNT rose by %0d, beyond the case's %0d", blends_now - cases[0].blend_start, cases[0].blends));
      end
      steady_polls  = blends_now == blends_before ? steady_polls + 1 : 0;
      blends_before = blends_now;
    end
    repeat (100) @(posedge clk);
    $display("px_ready held low for %0d cycles after the last input beat, %0d of %0d beats out",
             cycle - hold_start, out_next, cases[0].out_count);
    #(0.3 * period_ns);
    px_hold_low = 1'b0;
    end_case(0, cases[0].overflow);
  endtask

  // FIFO-full stalls from many Gaussians in one mini-tile
  task automatic run_stall();
    clear_case_memory();
    load_case(0, "stall", 0, 0);
    set_handshakes(100, 100, 2, 50, 200);
    gs_wait_cycles = 0;
    begin_case(0);
    end_case(0, cases[0].overflow);
    $display("stall: gs_valid waited on gs_ready for %0d cycles", gs_wait_cycles);
  endtask

  // Empty and overfull tiles, then STATUS.OVERFLOW write-one-to-clear
  task automatic run_overflow();
    play_case("overflow", 100, 100);
    if (!cases[0].overflow) begin
      bench_fail("the overflow case does not overflow");
    end
    check_read(ADDR_STATUS, 32'h1, 32'h1);
    apb_write(ADDR_STATUS, 32'h0);
    check_read(ADDR_STATUS, 32'h1, 32'h3);
    apb_write(ADDR_STATUS, 32'h2);
    check_read(ADDR_STATUS, 32'h1, 32'h3);
    apb_write(ADDR_STATUS, 32'h1);
    check_read(ADDR_STATUS, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_read(ADDR_STATUS, 32'h0);
  endtask

  // Core reset alone in mid-traffic, then a new stream
  task automatic run_reset_core();
    int unsigned prefix;
    logic [31:0] config_value;
    bit          config_error;
    bit          config_aborted;
    logic [31:0] peak_data;
    bit          peak_error;
    bit          peak_aborted;

    clear_case_memory();
    load_case(0, "reset_a", 0, 0);
    load_case(1, "reset_b", cases[0].in_count, cases[0].out_count);

    // Values that the core reset must return to their reset values
    apb_write(ADDR_CONFIG, 32'h0000_3001);
    apb_write(ADDR_THROTTLE_HOLD, 32'h0000_0123);
    apb_write(ADDR_SCRATCH, 32'hC0DE_5EED);
    apb_write(ADDR_DROOP_PEAK, 32'h0000_002A);
    check_read(ADDR_DROOP_PEAK, 32'h0000_002A);

    // A slow input keeps reset_a's input stream open after its first beats leave
    set_handshakes(5, 85, 3, 10, 60);
    begin_case(0);
    set_droop(45);
    wait (out_next >= 6);

    // STATUS.ALARM set, and the lanes held, as the reset comes
    single_alarm(60, 45);
    check_read(ADDR_STATUS, STATUS_ALARM, STATUS_ALARM);

    // A CONFIG read whose setup phase the slave takes while the core reset
    // is already asserted but not yet seen on the APB side
    background_done = 1'b0;
    fork
      begin
        apb_transfer(1'b0, ADDR_CONFIG, '0, background_rdata, background_error, background_aborted);
        background_done = 1'b1;
      end
    join_none
    wait (apb_psel === 1'b1);
    #(RESET_LEAD_NS);

    // Beats that leave on the two edges after rst_n falls are still reset_a's
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(0.3 * period_ns);
    prefix     = out_next - cases[0].out_base;
    out_case   = cases[1].name;
    out_base   = cases[1].out_base;
    out_next   = cases[1].out_base;
    out_end    = cases[1].out_base + cases[1].out_count;
    tiles_seen = 0;
    $display("rst_n asserted after %0d of %0d reset_a input beats and %0d of %0d output beats",
             in_next, cases[0].in_count, prefix, cases[0].out_count);

    // The read either completed before the reset or ends in an error
    wait (background_done);
    if (background_aborted ||
        (background_error ? background_rdata !== '0 : background_rdata !== 32'h0000_3001)) begin
      bench_fail($sformatf("CONFIG read in flight at the core reset: pslverr %b data %h, aborted %b",
                           background_error, background_rdata, background_aborted));
    end
    $display("CONFIG read in flight at the core reset: pslverr %b data %h", background_error, background_rdata);

    // APB keeps working while the core is in reset
    repeat (8) @(posedge pclk);
    check_error_read(ADDR_CONFIG);
    check_error_write(ADDR_THROTTLE_HOLD, 32'h0000_0005);
    check_error_read(ADDR_BLEND_COUNT);
    check_error_read(ADDR_DROOP_PEAK);
    check_error_write(ADDR_DROOP_PEAK, 32'h0000_0031);
    check_error_read(ADDR_STATUS);
    check_error_write(ADDR_STATUS, STATUS_ALARM);
    set_droop(0);
    check_read(ADDR_REVISION, REVISION_VALUE);
    check_error_write(ADDR_REVISION, 32'h0000_0000);
    check_read(ADDR_SCRATCH, 32'hC0DE_5EED);
    apb_write(ADDR_SCRATCH, 32'h5EED_C0DE);
    check_read(ADDR_SCRATCH, 32'h5EED_C0DE);
    check_read(ADDR_ID, ID_VALUE);

    // Release with reset_b's first beat offered in the first cycle after it
    @(posedge clk);
    #(0.3 * period_ns);
    gs_hold      = 1'b1;
    in_first     = cases[1].in_base;
    in_next      = cases[1].in_base;
    in_end       = cases[1].in_base + cases[1].in_count;
    gs_valid_pct = 100;
    @(posedge clk);
    #(0.45 * period_ns);
    rst_n   = 1'b1;
    gs_hold = 1'b0;
    cases[1].start_cycle = cycle;

    // A core register read in the first pclk cycle after the release sees
    // the core either still in reset or already at its reset values.
    apb_transfer(1'b0, ADDR_CONFIG, '0, config_value, config_error, config_aborted);
    if (config_aborted || (config_error ? config_value !== '0 : config_value !== CONFIG_RESET)) begin
      bench_fail($sformatf("CONFIG read at the core reset release: pslverr %b data %h", config_error, config_value));
    end
    $display("CONFIG read in the first pclk cycle after the core reset: pslverr %b data %h", config_error, config_value);
    check_read(ADDR_DROOP_PEAK, 32'h0);
    check_read(ADDR_STATUS, 32'h0, STATUS_ALARM);
    gs_valid_pct = 90;

    // Counters restarted from zero with the core
    cases[1].blend_start = '0;
    cases[1].tile_start  = '0;
    end_case(1, cases[1].overflow);
    check_read(ADDR_CONFIG, CONFIG_RESET);
    check_read(ADDR_THROTTLE_HOLD, HOLD_RESET);
    check_read(ADDR_THROTTLE_COUNT, 32'h0);
    check_read(ADDR_SCRATCH, 32'h5EED_C0DE);

    // A second core reset, with a DROOP_PEAK write as the first access after it
    set_droop(37);
    check_peak(37);
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b0;
    set_droop(0);
    repeat (8) @(posedge pclk);
    check_error_read(ADDR_DROOP_PEAK);
    @(posedge clk);
    #(0.45 * period_ns);
    rst_n = 1'b1;
    apb_transfer(1'b1, ADDR_DROOP_PEAK, 32'h0000_0015, peak_data, peak_error, peak_aborted);
    if (peak_aborted) begin
      bench_fail("DROOP_PEAK write at the core reset release was aborted");
    end
    $display("DROOP_PEAK write in the first pclk cycle after the core reset: pslverr %b", peak_error);
    if (peak_error) begin
      check_read(ADDR_DROOP_PEAK, 32'h0);
    end else begin
      check_peak(6'h15);
    end

    // Short core resets against a core-register write
    core_reset_write_race();
  endtask

  // APB reset alone in mid-traffic and in mid-transfer
  task automatic run_reset_apb();
    logic [31:0] config_value;
    logic [31:0] status;
    bit          alarm_expected;
    logic [31:0] peak_value;

    apb_write(ADDR_SCRATCH, 32'h1357_9BDF);
    apb_write(ADDR_CONFIG, 32'h0000_1401);
    apb_write(ADDR_THROTTLE_HOLD, 32'h0000_0010);
    set_droop(10);

    // A CONFIG write cut in its setup phase
    clear_case_memory();
    load_case(0, "overflow", 0, 0);
    set_handshakes(100, 90, 2, 10, 40);
    begin_case(0);
    wait (in_next >= cases[0].in_count / 2);
    interrupted_write(ADDR_CONFIG, 32'h0000_2C01, -1);
    check_read(ADDR_DROOP_PEAK, 32'd10);
    check_read(ADDR_SCRATCH, 32'h0);
    check_read(ADDR_REVISION, REVISION_VALUE);
    apb_write(ADDR_SCRATCH, 32'h2468_ACE0);
    check_read(ADDR_SCRATCH, 32'h2468_ACE0);

    // The write was applied once or not at all, and the core runs on that value
    apb_read(ADDR_CONFIG, config_value);
    if (config_value !== 32'h0000_1401 && config_value !== 32'h0000_2C01) begin
      bench_fail($sformatf("CONFIG reads %h after the APB reset, expected 00001401 or 00002c01", config_value));
    end
    check_read(ADDR_THROTTLE_HOLD, 32'h0000_0010);
    alarm_expected = config_value == 32'h0000_1401;
    set_droop(30);
    repeat (6) @(posedge clk);
    if (pm_droop_alarm !== alarm_expected) begin
      bench_fail($sformatf("pm_droop_alarm %b at droop 30 with CONFIG %h", pm_droop_alarm, config_value));
    end
    set_droop(10);
    $display("CONFIG after the interrupted write: %h", config_value);
    end_case(0, cases[0].overflow);
    check_read(ADDR_DROOP_PEAK, 32'd30);

    // A STATUS write-one-to-clear of OVERFLOW cut one cycle into its access
    // phase, with STATUS.ALARM set, which both outcomes leave
    clear_case_memory();
    load_case(0, "random", 0, 0);
    set_handshakes(80, 80, 2, 10, 40);
    begin_case(0);
    wait (in_next >= cases[0].in_count / 2);
    single_alarm(63, 10);
    check_read(ADDR_STATUS, STATUS_ALARM, STATUS_ALARM);
    interrupted_write(ADDR_STATUS, 32'h0000_0001, 1);
    check_read(ADDR_THROTTLE_HOLD, 32'h0000_0010);
    apb_read(ADDR_STATUS, status);
    $display("STATUS after the interrupted clear: %h", status);
    if (status[2] !== 1'b1) begin
      bench_fail($sformatf("STATUS reads %h after the APB reset, ALARM lost", status));
    end
    apb_write(ADDR_STATUS, STATUS_ALARM);
    check_read(ADDR_STATUS, 32'h0, STATUS_ALARM);
    end_case(0, status[0] | cases[0].overflow);
    check_read(ADDR_SCRATCH, 32'h0);

    // A DROOP_PEAK write cut at the start of its access phase, with
    // DROOP_PEAK the first access after the release
    clear_case_memory();
    load_case(0, "small", 0, 0);
    set_handshakes(90, 80, 2, 10, 40);
    begin_case(0);
    wait (in_next >= cases[0].in_count / 2);
    interrupted_write(ADDR_DROOP_PEAK, 32'h0000_000C, 0);
    apb_read(ADDR_DROOP_PEAK, peak_value);
    if (peak_value !== 32'd30 && peak_value !== 32'd12) begin
      bench_fail($sformatf("DROOP_PEAK reads %h after the APB reset, expected 0000001e or 0000000c", peak_value));
    end
    $display("DROOP_PEAK after the interrupted write: %h", peak_value);
    apb_write(ADDR_DROOP_PEAK, 32'd0);
    check_peak(10);
    end_case(0, cases[0].overflow | cases[0].status_start[0]);

    // APB resets in a setup phase directly after a core read
    apb_reset_idle_bus();
  endtask

  // Reset values, fields, access errors and counters
  task automatic run_registers();
    logic [31:0] patterns [4];
    logic [11:0] read_only [5];
    logic [11:0] unmapped [10];
    logic [11:0] unaligned [14];
    logic [31:0] mapped_values [10];

    patterns  = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    read_only = '{ADDR_ID, ADDR_TILE_COUNT, ADDR_BLEND_COUNT, ADDR_THROTTLE_COUNT, ADDR_REVISION};
    unmapped  = '{12'h028, 12'h02C, 12'h03C, 12'h040, 12'h060, 12'h064, 12'h100, 12'h804, 12'h820, 12'hFFC};
    unaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h00F, 12'h012, 12'h019,
                  12'h021, 12'h022, 12'h023, 12'h025, 12'h026, 12'h027};

    // Reset values
    check_read(ADDR_ID, ID_VALUE);
    check_read(ADDR_SCRATCH, 32'h0);
    check_read(ADDR_CONFIG, CONFIG_RESET);
    check_read(ADDR_THROTTLE_HOLD, HOLD_RESET);
    check_read(ADDR_STATUS, 32'h0);
    check_read(ADDR_TILE_COUNT, 32'h0);
    check_read(ADDR_BLEND_COUNT, 32'h0);
    check_read(ADDR_THROTTLE_COUNT, 32'h0);
    check_read(ADDR_DROOP_PEAK, 32'h0);
    check_read(ADDR_REVISION, REVISION_VALUE);

    // Read-write fields
    foreach (patterns[i]) begin
      apb_write(ADDR_SCRATCH, patterns[i]);
      apb_write(ADDR_CONFIG, patterns[i]);
      apb_write(ADDR_THROTTLE_HOLD, patterns[i]);
      apb_write(ADDR_DROOP_PEAK, patterns[i]);
      check_read(ADDR_SCRATCH, patterns[i]);
      check_read(ADDR_CONFIG, patterns[i] & CONFIG_MASK);
      check_read(ADDR_THROTTLE_HOLD, patterns[i] & HOLD_MASK);
      check_read(ADDR_DROOP_PEAK, patterns[i] & PEAK_MASK);
    end
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_read(ADDR_STATUS, 32'h0);

    // Back-to-back transfers, which find the crossing still busy
    apb_write(ADDR_SCRATCH, 32'h0BAD_F00D);
    apb_chained = 1'b1;
    apb_write(ADDR_CONFIG, 32'h0000_1E01);
    apb_write(ADDR_THROTTLE_HOLD, 32'h0000_0077);
    apb_write(ADDR_DROOP_PEAK, 32'h0000_0033);
    check_read(ADDR_DROOP_PEAK, 32'h0000_0033);
    check_read(ADDR_THROTTLE_HOLD, 32'h0000_0077);
    check_read(ADDR_CONFIG, 32'h0000_1E01);
    check_read(ADDR_SCRATCH, 32'h0BAD_F00D);
    check_read(ADDR_STATUS, 32'h0);
    apb_chained = 1'b0;

    // Writes to read-only registers
    foreach (read_only[i]) begin
      check_error_write(read_only[i], 32'hFFFF_FFFF);
    end
    check_read(ADDR_ID, ID_VALUE);
    check_read(ADDR_TILE_COUNT, 32'h0);
    check_read(ADDR_BLEND_COUNT, 32'h0);
    check_read(ADDR_THROTTLE_COUNT, 32'h0);
    check_read(ADDR_REVISION, REVISION_VALUE);

    // Refused writes leave DROOP_PEAK
    check_read(ADDR_DROOP_PEAK, 32'h0000_0033);

    // Unmapped and unaligned addresses
    foreach (unmapped[i]) begin
      check_error_read(unmapped[i]);
      check_error_write(unmapped[i], 32'hFFFF_FFFF);
    end
    foreach (unaligned[i]) begin
      check_error_read(unaligned[i]);
      check_error_write(unaligned[i], 32'hFFFF_FFFF);
    end
    check_read(ADDR_SCRATCH, 32'h0BAD_F00D);
    check_read(ADDR_CONFIG, 32'h0000_1E01);
    check_read(ADDR_THROTTLE_HOLD, 32'h0000_0077);
    check_read(ADDR_STATUS, 32'h0);
    check_read(ADDR_DROOP_PEAK, 32'h0000_0033);

    // Every word address, mapped up to REVISION
    mapped_values = '{ID_VALUE, 32'h0BAD_F00D, 32'h0000_1E01, 32'h0000_0077, 32'h0,
                      32'h0, 32'h0, 32'h0, 32'h0000_0033, REVISION_VALUE};
    for (int address = 0; address < 4096; address += 4) begin
      if (address < int'(ADDR_FIRST_UNMAPPED)) begin
        check_read(12'(address), mapped_values[address / 4]);
      end else begin
        check_error_read(12'(address));
      end
    end
    for (int address = int'(ADDR_FIRST_UNMAPPED); address < 4096; address += 4) begin
      check_error_write(12'(address), 32'hFFFF_FFFF);
    end
    foreach (mapped_values[i]) begin
      check_read(12'(4 * i), mapped_values[i]);
    end

    // Counters over a case
    play_case("small", 100, 100);
    check_read(ADDR_TILE_COUNT, cases[0].tiles);
    check_read(ADDR_BLEND_COUNT, cases[0].blends);
    check_read(ADDR_THROTTLE_COUNT, 32'h0);
  endtask

  // DROOP_PEAK tracking, enable, writes and the unmapped boundary, then
  // random levels and transfers against the reference
  task automatic run_droop_peak();
    logic [31:0] patterns [4];
    logic [11:0] aliases [6];
    logic [31:0] step_random;
    int unsigned reads;
    int          read_offsets [4];

    read_offsets = '{-1, 0, 1, int'(PEAK_LATE_READ_OFFSET)};
    patterns = '{32'hFFFF_FFFF, 32'hFFFF_FFC0, 32'hAAAA_AAAA, 32'h5555_5555};
    aliases  = '{12'h060, 12'h0A0, 12'h120, 12'h220, 12'h420, 12'h820};

    // Reset value
    check_peak(0);

    // Calibration, with the alarm threshold above every level used
    calibrate_anchor(PEAK_CONFIG_ON);
    if (anchor_done_offset <= anchor_write_offset) begin
      bench_fail("the calibrated transfer ends before its core write");
    end
    measure_droop_latency(5);
    check_peak(5);

    // Rises and holds the highest code
    droop_step(19);
    check_peak(19);
    droop_step(12);
    droop_step(3);
    check_peak(19);
    droop_step(44);
    droop_step(30);
    check_peak(44);

    // One cycle of a higher code
    set_droop(52);
    set_droop(10);
    check_peak(52);

    // Lower codes leave it
    droop_step(51);
    repeat (20) @(posedge clk);
    check_peak(52);

    // Disabled: the codes still reach the port and the value holds
    apb_write(ADDR_CONFIG, PEAK_CONFIG_OFF);
    droop_step(53);
    droop_step(57);
    droop_step(61);
    check_peak(52);
    droop_step(24);
    apb_write(ADDR_CONFIG, PEAK_CONFIG_ON);
    check_peak(52);
    droop_step(57);
    check_peak(57);

    // A write of 0 starts a new interval
    droop_step(9);
    apb_write(ADDR_DROOP_PEAK, 32'd0);
    check_peak(9);
    droop_step(14);
    droop_step(6);
    check_peak(14);
    droop_step(0);
    apb_write(ADDR_DROOP_PEAK, 32'd0);
    check_peak(0);

    // A nonzero write
    droop_step(5);
    apb_write(ADDR_DROOP_PEAK, 32'd23);
    check_peak(23);
    droop_step(20);
    check_peak(23);
    droop_step(26);
    check_peak(26);

    // Bits 31:6 read 0
    droop_step(0);
    foreach (patterns[i]) begin
      apb_write(ADDR_DROOP_PEAK, patterns[i]);
      check_peak(patterns[i][5:0]);
    end

    // A write while disabled holds until a higher code comes with the sensor enabled
    apb_write(ADDR_CONFIG, PEAK_CONFIG_OFF);
    droop_step(50);
    apb_write(ADDR_DROOP_PEAK, 32'd12);
    check_peak(12);
    droop_step(61);
    check_peak(12);
    droop_step(8);
    apb_write(ADDR_CONFIG, PEAK_CONFIG_ON);
    check_peak(12);
    droop_step(11);
    check_peak(12);
    droop_step(13);
    check_peak(13);

    // Writes that meet a code in their own core cycle, and one cycle either side
    droop_step(0);
    apb_write(ADDR_DROOP_PEAK, 32'd0);
    timed_write(ADDR_DROOP_PEAK, 32'd0, 41, 0, 0);
    check_peak(41);
    apb_write(ADDR_DROOP_PEAK, 32'd0);
    timed_write(ADDR_DROOP_PEAK, 32'd0, 41, -1, 0);
    check_peak(0);
    timed_write(ADDR_DROOP_PEAK, 32'd0, 41, 1, 0);
    check_peak(41);
    timed_write(ADDR_DROOP_PEAK, 32'd20, 33, 0, 0);
    check_peak(33);
    timed_write(ADDR_DROOP_PEAK, 32'd35, 33, 0, 0);
    check_peak(35);
    droop_step(12);
    timed_write(ADDR_DROOP_PEAK, 32'd5, 12, 0, 12);
    check_peak(12);
    droop_step(0);
    $display("%0d DROOP_PEAK writes met a higher code in their own core cycle", same_cycle_hits);
    if (same_cycle_hits != PEAK_TIMED_HITS) begin
      bench_fail($sformatf("%0d DROOP_PEAK writes met a higher code in their own cycle, the test places %0d",
                           same_cycle_hits, PEAK_TIMED_HITS));
    end

    // Reads that meet a code one cycle before their own core cycle, in it,
    // one cycle after it and late in the transfer: each returns the value of
    // its core cycle, and the code is recorded after it
    foreach (read_offsets[i]) begin
      apb_write(ADDR_DROOP_PEAK, 32'd0);
      timed_read(37, read_offsets[i], read_offsets[i] < 0 ? 6'd37 : 6'd0);
      check_peak(37);
    end

    // The enable counts from the cycle after its CONFIG write
    apb_write(ADDR_DROOP_PEAK, 32'd0);
    timed_write(ADDR_CONFIG, PEAK_CONFIG_OFF, 44, 0, 0);
    check_peak(44);
    apb_write(ADDR_CONFIG, PEAK_CONFIG_ON);
    apb_write(ADDR_DROOP_PEAK, 32'd0);
    timed_write(ADDR_CONFIG, PEAK_CONFIG_OFF, 44, 1, 0);
    check_peak(0);
    timed_write(ADDR_CONFIG, PEAK_CONFIG_ON, 44, 0, 0);
    check_peak(0);
    apb_write(ADDR_CONFIG, PEAK_CONFIG_OFF);
    timed_write(ADDR_CONFIG, PEAK_CONFIG_ON, 44, 1, 0);
    check_peak(44);

    // The unmapped boundary, and word 8 with higher address bits
    apb_write(ADDR_DROOP_PEAK, 32'd5);
    check_error_read(ADDR_FIRST_UNMAPPED);
    check_error_write(ADDR_FIRST_UNMAPPED, 32'hFFFF_FFFF);
    foreach (aliases[i]) begin
      check_error_write(aliases[i], 32'hFFFF_FFFF);
      check_error_read(aliases[i]);
    end
    check_peak(5);

    // Random levels with rare high spikes, and random transfers
    random_levels_on = 1'b1;
    fork
      random_droop_levels();
    join_none
    step_random = 32'h2545_F491 ^ seed;
    reads       = 0;
    for (int unsigned step = 0; step < PEAK_RANDOM_STEPS; step++) begin
      step_random = xorshift(step_random);
      case (step_random[2:0])
        3'd0, 3'd1: apb_write(ADDR_DROOP_PEAK, xorshift(step_random));
        3'd2:       apb_write(ADDR_CONFIG, {PEAK_CONFIG_ON[31:1], step_random[8]});
        default: begin
          check_peak_reference();
          reads = reads + 1;
        end
      endcase
      repeat (step_random[12:9]) @(posedge clk);
    end
    random_levels_on = 1'b0;
    droop_step(0);
    apb_write(ADDR_CONFIG, PEAK_CONFIG_ON);
    check_peak_reference();
    $display("%0d random DROOP_PEAK reads, the reference allowed at most %0d values at once", reads, peak_widest);
  endtask

  // REVISION: its value, refused writes, the words beyond it, and answers
  // while the core is in reset and right after each reset
  task automatic run_revision();
    logic [31:0] patterns [4];
    logic [11:0] beyond [5];
    logic [11:0] aliases [7];

    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0104, 32'h5A5A_A5A5};
    beyond   = '{12'h025, 12'h026, 12'h027, 12'h028, 12'h02C};
    aliases  = '{12'h064, 12'h0A4, 12'h124, 12'h224, 12'h424, 12'h824, 12'hFE4};

    check_read(ADDR_REVISION, REVISION_VALUE);

    // Known values in every writable register
    apb_write(ADDR_SCRATCH, 32'h600D_CAFE);
    apb_write(ADDR_CONFIG, 32'h0000_1F00);
    apb_write(ADDR_THROTTLE_HOLD, 32'h0000_0099);
    apb_write(ADDR_DROOP_PEAK, 32'h0000_0015);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);

    // Refused writes change nothing
    foreach (patterns[i]) begin
      check_error_write(ADDR_REVISION, patterns[i]);
      check_read(ADDR_REVISION, REVISION_VALUE);
    end
    check_read(ADDR_ID, ID_VALUE);
    check_read(ADDR_SCRATCH, 32'h600D_CAFE);
    check_read(ADDR_CONFIG, 32'h0000_1F00);
    check_read(ADDR_THROTTLE_HOLD, 32'h0000_0099);
    check_read(ADDR_STATUS, 32'h0);
    check_read(ADDR_DROOP_PEAK, 32'h0000_0015);

    // Bytes and words beyond REVISION, and word 9 under higher address bits
    foreach (beyond[i]) begin
      check_error_read(beyond[i]);
      check_error_write(beyond[i], 32'hFFFF_FFFF);
    end
    foreach (aliases[i]) begin
      check_error_read(aliases[i]);
      check_error_write(aliases[i], 32'hFFFF_FFFF);
    end
    check_read(ADDR_SCRATCH, 32'h600D_CAFE);
    check_read(ADDR_REVISION, REVISION_VALUE);

    // Back to back with core transfers
    apb_chained = 1'b1;
    apb_write(ADDR_THROTTLE_HOLD, 32'h0000_0042);
    check_read(ADDR_REVISION, REVISION_VALUE);
    check_read(ADDR_THROTTLE_HOLD, 32'h0000_0042);
    check_read(ADDR_REVISION, REVISION_VALUE);
    check_error_write(ADDR_REVISION, 32'h0000_0000);
    check_read(ADDR_CONFIG, 32'h0000_1F00);
    apb_chained = 1'b0;

    // Core reset, with REVISION answered in the APB domain throughout and
    // read in the first pclk cycle after the release
    core_reset_begin();
    repeat (8) @(posedge pclk);
    check_error_read(ADDR_CONFIG);
    check_read(ADDR_REVISION, REVISION_VALUE);
    check_error_write(ADDR_REVISION, 32'hFFFF_FFFF);
    check_read(ADDR_REVISION, REVISION_VALUE);
    check_read(ADDR_SCRATCH, 32'h600D_CAFE);
    core_reset_end();
    check_read(ADDR_REVISION, REVISION_VALUE);
    repeat (8) @(posedge pclk);
    check_read(ADDR_CONFIG, CONFIG_RESET);
    check_read(ADDR_THROTTLE_HOLD, HOLD_RESET);

    // APB reset, with REVISION the first access after it
    apb_reset();
    check_read(ADDR_REVISION, REVISION_VALUE);
    check_read(ADDR_SCRATCH, 32'h0);
  endtask

  // A STATUS clear in its predicted core cycle, with the alarm register high
  // for the one cycle that lies offset cycles from it
  task automatic timed_alarm_clear(input int offset, input bit expected);
    alarm_first_cycle = -1;
    alarm_last_cycle  = -1;
    alarm_watch_on    = 1'b1;
    timed_write(ADDR_STATUS, STATUS_ALARM, ALARM_PULSE_LEVEL, offset, ALARM_QUIET_LEVEL);
    repeat (ALARM_SETTLE_EDGES) @(posedge clk);
    alarm_watch_on = 1'b0;
    if (alarm_first_cycle != timed_cycle + offset || alarm_last_cycle != alarm_first_cycle) begin
      bench_fail($sformatf("pm_droop_alarm high from cycle %0d to %0d, the timed clear placed it in cycle %0d only",
                           alarm_first_cycle, alarm_last_cycle, timed_cycle + offset));
    end
    $display("ALARM clear in core cycle %0d, alarm register high in cycle %0d, ALARM expected %0d",
             timed_cycle, alarm_first_cycle, expected);
    repeat (STATUS_HOLD) @(posedge clk);
    check_alarm(expected);
  endtask

  // STATUS.ALARM against the alarm register, a clear in the cycle of a new
  // alarm, OVERFLOW beside it, THROTTLE_COUNT, random traffic and each reset
  task automatic run_alarm_status();
    logic [31:0] count_start;
    logic [31:0] status;
    bit          error;
    bit          aborted;
    logic [31:0] step_random;
    int unsigned falls_before;
    int unsigned reads_set;
    int unsigned reads_clear;

    // Sensor on at threshold 36 with a short hold, and the calibration
    set_droop(ALARM_QUIET_LEVEL);
    apb_write(ADDR_THROTTLE_HOLD, STATUS_HOLD);
    apb_write(ADDR_CONFIG, ALARM_CONFIG_CAL);
    calibrate_anchor(ALARM_CONFIG_ON);
    if (anchor_done_offset <= anchor_write_offset) begin
      bench_fail("the calibrated transfer ends before its core write");
    end
    measure_droop_latency(ALARM_QUIET_LEVEL + 2);
    droop_step(ALARM_QUIET_LEVEL);
    measure_alarm_latency(ALARM_PULSE_LEVEL);
    droop_step(ALARM_QUIET_LEVEL);
    repeat (STATUS_HOLD + ALARM_SETTLE_EDGES) @(posedge clk);
    apb_write(ADDR_STATUS, STATUS_ALARM);
    check_alarm(0);

    // Quiet levels, and a high level with the sensor off, set nothing
    repeat (40) @(posedge clk);
    check_alarm(0);
    apb_write(ADDR_CONFIG, ALARM_CONFIG_OFF);
    droop_step(63);
    repeat (20) @(posedge clk);
    check_alarm(0);
    droop_step(ALARM_QUIET_LEVEL);
    apb_write(ADDR_CONFIG, ALARM_CONFIG_ON);

    // A one-cycle alarm between two reads stays set
    single_alarm(ALARM_PULSE_LEVEL, ALARM_QUIET_LEVEL);
    check_alarm(1);
    check_alarm(1);

    // Writes of 0 to bit 2 leave it, a write of 1 clears it
    apb_write(ADDR_STATUS, 32'h0);
    check_alarm(1);
    apb_write(ADDR_STATUS, ~STATUS_ALARM);
    check_alarm(1);
    apb_write(ADDR_STATUS, STATUS_ALARM);
    check_alarm(0);
    apb_write(ADDR_STATUS, STATUS_ALARM);
    check_alarm(0);

    // A clear while the alarm register stays high
    droop_step(ALARM_PULSE_LEVEL);
    check_read(ADDR_STATUS, STATUS_THROTTLE | STATUS_ALARM, STATUS_THROTTLE | STATUS_ALARM);
    apb_write(ADDR_STATUS, STATUS_ALARM);
    check_alarm(1);
    droop_step(ALARM_QUIET_LEVEL);
    repeat (STATUS_HOLD + ALARM_SETTLE_EDGES) @(posedge clk);
    check_read(ADDR_STATUS, STATUS_ALARM, STATUS_THROTTLE | STATUS_ALARM);
    apb_write(ADDR_STATUS, STATUS_ALARM);
    check_alarm(0);

    // Clears timed against a one-cycle alarm
    timed_alarm_clear(-2, 1'b0);
    timed_alarm_clear(-1, 1'b0);
    timed_alarm_clear(0, 1'b1);
    timed_alarm_clear(1, 1'b1);
    timed_alarm_clear(0, 1'b1);
    $display("%0d ALARM clears met the alarm register in their own core cycle", alarm_hits);
    if (alarm_hits != ALARM_TIMED_HITS) begin
      bench_fail($sformatf("%0d ALARM clears met the alarm register in their own cycle, the test places %0d",
                           alarm_hits, ALARM_TIMED_HITS));
    end
    apb_write(ADDR_STATUS, STATUS_ALARM);
    check_alarm(0);

    // OVERFLOW and ALARM clear apart
    play_case("overflow", 100, 100);
    single_alarm(ALARM_PULSE_LEVEL, ALARM_QUIET_LEVEL);
    check_read(ADDR_STATUS, STATUS_OVERFLOW | STATUS_ALARM, ~STATUS_THROTTLE);
    apb_write(ADDR_STATUS, STATUS_OVERFLOW);
    check_read(ADDR_STATUS, STATUS_ALARM, ~STATUS_THROTTLE);
    play_case("overflow", 100, 100);
    check_read(ADDR_STATUS, STATUS_OVERFLOW | STATUS_ALARM, ~STATUS_THROTTLE);
    apb_write(ADDR_STATUS, STATUS_ALARM);
    check_read(ADDR_STATUS, STATUS_OVERFLOW, ~STATUS_THROTTLE);
    single_alarm(ALARM_PULSE_LEVEL, ALARM_QUIET_LEVEL);
    apb_write(ADDR_STATUS, STATUS_OVERFLOW | STATUS_ALARM);
    check_read(ADDR_STATUS, 32'h0, ~STATUS_THROTTLE);

    // An alarm that returns within the hold sets ALARM again and starts no
    // new throttle
    apb_write(ADDR_THROTTLE_HOLD, STATUS_LONG_HOLD);
    apb_read(ADDR_THROTTLE_COUNT, count_start);
    falls_before = ack_falls;
    single_alarm(ALARM_PULSE_LEVEL, ALARM_QUIET_LEVEL);
    check_read(ADDR_STATUS, STATUS_THROTTLE | STATUS_ALARM, STATUS_THROTTLE | STATUS_ALARM);
    apb_write(ADDR_STATUS, STATUS_ALARM);
    check_read(ADDR_STATUS, STATUS_THROTTLE, STATUS_THROTTLE | STATUS_ALARM);
    single_alarm(ALARM_PULSE_LEVEL, ALARM_QUIET_LEVEL);
    check_read(ADDR_STATUS, STATUS_THROTTLE | STATUS_ALARM, STATUS_THROTTLE | STATUS_ALARM);
    check_read(ADDR_THROTTLE_COUNT, (count_start + 1) & COUNT_MASK);
    if (ack_falls != falls_before) begin
      bench_fail("pm_throttle_ack fell between two alarms within THROTTLE_HOLD");
    end
    repeat (STATUS_LONG_HOLD + ALARM_SETTLE_EDGES) @(posedge clk);
    check_read(ADDR_STATUS, STATUS_ALARM, STATUS_THROTTLE | STATUS_ALARM);
    if (ack_falls != falls_before + 1) begin
      bench_fail($sformatf("pm_throttle_ack fell %0d times over one throttle", ack_falls - falls_before));
    end
    single_alarm(ALARM_PULSE_LEVEL, ALARM_QUIET_LEVEL);
    check_read(ADDR_THROTTLE_COUNT, (count_start + 2) & COUNT_MASK);
    apb_write(ADDR_THROTTLE_HOLD, STATUS_HOLD);
    repeat (STATUS_LONG_HOLD + ALARM_SETTLE_EDGES) @(posedge clk);
    apb_write(ADDR_STATUS, STATUS_ALARM);
    check_alarm(0);

    // Random levels with rare high spikes, and random STATUS transfers
    random_levels_on = 1'b1;
    fork
      random_droop_levels();
    join_none
    step_random = 32'h6A09_E667 ^ seed;
    reads_set   = 0;
    reads_clear = 0;
    for (int unsigned step = 0; step < ALARM_RANDOM_STEPS; step++) begin
      step_random = xorshift(step_random);
      case (step_random[2:0])
        3'd0:       apb_write(ADDR_STATUS, xorshift(step_random));
        3'd1, 3'd2: apb_write(ADDR_STATUS, STATUS_ALARM);
        default: begin
          apb_read(ADDR_STATUS, status);
          if (status[2]) begin
            reads_set = reads_set + 1;
          end else begin
            reads_clear = reads_clear + 1;
          end
        end
      endcase
      repeat (step_random[12:9]) @(posedge clk);
    end
    random_levels_on = 1'b0;
    repeat (2) @(negedge clk);
    droop_step(ALARM_QUIET_LEVEL);
    $display("random STATUS reads: %0d with ALARM set, %0d with it clear", reads_set, reads_clear);
    if (reads_set == 0 || reads_clear == 0) begin
      bench_fail("the random STATUS reads did not see ALARM both set and clear");
    end
    repeat (STATUS_HOLD + ALARM_SETTLE_EDGES) @(posedge clk);
    apb_write(ADDR_STATUS, STATUS_ALARM);
    check_alarm(0);

    // An APB reset alone leaves ALARM as it was
    single_alarm(ALARM_PULSE_LEVEL, ALARM_QUIET_LEVEL);
    check_alarm(1);
    apb_reset();
    check_alarm(1);
    apb_write(ADDR_STATUS, STATUS_ALARM);
    check_alarm(0);
    apb_reset();
    check_alarm(0);

    // A clear cut by an APB reset is applied once or not at all
    single_alarm(ALARM_PULSE_LEVEL, ALARM_QUIET_LEVEL);
    interrupted_write(ADDR_STATUS, STATUS_ALARM, 0);
    apb_read(ADDR_STATUS, status);
    $display("STATUS after the interrupted ALARM clear: %h", status);
    apb_write(ADDR_STATUS, STATUS_ALARM);
    check_alarm(0);

    // A core reset clears ALARM, with STATUS the first access after it
    single_alarm(ALARM_PULSE_LEVEL, ALARM_QUIET_LEVEL);
    check_alarm(1);
    core_reset_begin();
    repeat (8) @(posedge pclk);
    check_error_read(ADDR_STATUS);
    check_error_write(ADDR_STATUS, STATUS_ALARM);
    core_reset_end();
    apb_transfer(1'b0, ADDR_STATUS, '0, status, error, aborted);
    if (aborted || status !== '0) begin
      bench_fail($sformatf("STATUS read at the core reset release: pslverr %b data %h, aborted %b", error, status, aborted));
    end
    $display("STATUS read in the first pclk cycle after the core reset: pslverr %b data %h", error, status);
    check_alarm(0);
    check_read(ADDR_STATUS, 32'h0);
  endtask

  // One throttle from a one-cycle alarm, with THROTTLE_HOLD at 0
  task automatic wrap_pulse();
    set_droop(ALARM_PULSE_LEVEL);
    set_droop(ALARM_QUIET_LEVEL);
    repeat (WRAP_SPACING_CYCLES - 2) @(negedge clk);
  endtask

  // THROTTLE_COUNT through 0xFFFF to 0
  task automatic run_throttle_wrap();
    logic [31:0] count;
    logic [15:0] expected;
    int unsigned rises_before;
    int unsigned pulses;

    set_droop(ALARM_QUIET_LEVEL);
    apb_write(ADDR_CONFIG, ALARM_CONFIG_ON);
    apb_write(ADDR_THROTTLE_HOLD, 32'h0);
    check_read(ADDR_THROTTLE_HOLD, 32'h0);
    apb_read(ADDR_THROTTLE_COUNT, count);
    if (count[31:16] !== '0) begin
      bench_fail($sformatf("THROTTLE_COUNT reads %h, bits 31:16 set", count));
    end
    expected     = count[15:0];
    rises_before = ack_rises;
    pulses       = 0;
    while (expected != 16'hFFFF) begin
      wrap_pulse();
      expected = expected + 1;
      pulses   = pulses + 1;
      if (pulses % WRAP_READ_EVERY == 0) begin
        check_read(ADDR_THROTTLE_COUNT, 32'(expected));
      end
    end
    check_read(ADDR_THROTTLE_COUNT, 32'h0000_FFFF);
    wrap_pulse();
    check_read(ADDR_THROTTLE_COUNT, 32'h0);
    wrap_pulse();
    check_read(ADDR_THROTTLE_COUNT, 32'h1);
    pulses = pulses + 2;
    repeat (ALARM_SETTLE_EDGES) @(posedge clk);
    $display("%0d one-cycle alarms, %0d rises of pm_throttle_ack", pulses, ack_rises - rises_before);
    if (ack_rises - rises_before != pulses) begin
      bench_fail("the alarms did not each start one throttle");
    end
    apb_write(ADDR_STATUS, STATUS_ALARM);
    apb_write(ADDR_THROTTLE_HOLD, HOLD_RESET);
  endtask

  // Design-review cases, one after another
  // Throttle pulses at shifting phases against the lanes' 16-cycle records,
  // so some land on a pop, an end marker or a drain release. A lost or
  // repeated record shows in the beats and in BLEND_COUNT.
  task automatic run_throttle();
    int unsigned pulses;
    bit          stop_pulses;

    apb_write(ADDR_CONFIG, {18'd0, 6'd36, 7'd0, 1'b1});
    apb_write(ADDR_THROTTLE_HOLD, 32'd1);
    clear_case_memory();
    load_case(0, "backpressure", 0, 0);
    set_handshakes(90, 85, 2, 10, 60);
    begin_case(0);

    pulses      = 0;
    stop_pulses = 1'b0;
    fork
      begin
        while (!stop_pulses) begin
          repeat (5 + (pulses * 7) % 29) @(posedge clk);
          set_droop(50);
          repeat (1 + pulses % 4) @(posedge clk);
          set_droop(0);
          pulses++;
        end
      end
    join_none
    wait_case_streams(0);
    stop_pulses = 1'b1;
    repeat (60) @(posedge clk);
    end_case(0, cases[0].overflow);
    $display("%0d throttle pulses during the case", pulses);
    if (pulses < 100) begin
      bench_fail($sformatf("only %0d throttle pulses, too few to cover the record phases", pulses));
    end
    check_read(ADDR_DROOP_PEAK, 32'd50);
  endtask

  task automatic run_review();
    play_case("sparse", 100, 100);
    play_case("small", 100, 100);
    play_case("threshold", 90, 100);
    play_case("onelane", 100, 90, 2, 20, 80);
    play_case("random", 60, 70, 3, 10, 100);
    play_case("saddle", 100, 100);
    play_case("saturation", 100, 100);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : main
    string tests [$];
    int    test_start;

    period_ns = 0.938;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("note: no +period_ns, clk runs at %0.3f ns", period_ns);
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      bench_fail("no +test given");
    end

    last_progress_cycle = 0;
    last_output_cycle   = 0;
    in_first            = 0;
    in_next             = 0;
    in_end              = 0;
    gs_valid_pct        = 100;
    gs_hold             = 1'b1;
    gs_random           = 32'h1234_5678 ^ seed;
    gs_wait_cycles      = 0;
    out_case            = "none";
    out_base            = 0;
    out_next            = 0;
    out_end             = 0;
    tiles_seen          = 0;
    px_hold_low         = 1'b0;
    monitor_on          = 1'b0;
    px_random           = 32'h8765_4321 ^ (seed * 32'h9E37_79B9);
    throttled_beats     = 0;
    apb_random          = 32'h0F0F_3C3C ^ seed;
    apb_chained         = 1'b0;
    core_transfers      = 0;
    core_waited_max     = 0;
    window_done         = 1'b0;
    background_done     = 1'b0;
    peak_values         = '1;
    peak_pending        = '0;
    peak_written        = '0;
    peak_read_values    = '0;
    peak_write_open     = 1'b0;
    peak_read_open      = 1'b0;
    peak_write_data     = '0;
    peak_timed          = 1'b0;
    peak_timed_cycle    = -1;
    peak_timed_data     = '0;
    same_cycle_hits     = 0;
    core_reset_cycles   = 0;
    core_run_cycles     = 0;
    alarm_values        = 2'b11;
    alarm_pending       = '0;
    alarm_written       = '0;
    alarm_read_values   = '0;
    alarm_write_open    = 1'b0;
    alarm_read_open     = 1'b0;
    alarm_write_clear   = 1'b0;
    alarm_timed         = 1'b0;
    alarm_timed_cycle   = -1;
    alarm_timed_clear   = 1'b0;
    alarm_hits          = 0;
    alarm_watch_on      = 1'b0;
    alarm_first_cycle   = -1;
    alarm_last_cycle    = -1;
    timed_cycle         = -1;
    peak_widest         = 0;
    anchor_phase_ps     = 0;
    anchor_write_offset = 0;
    anchor_done_offset  = 0;
    droop_latency       = 0;
    pin_change_cycle    = -1;
    pulse_done          = 1'b0;
    random_levels_on    = 1'b0;
    set_handshakes(100, 100);
    scan_en             = 1'b0;
    rast_sensor_pkg::droop_level = 0;
    apb_idle();
    clk  = 1'b0;
    pclk = 1'b0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(PCLK_PHASE_NS);
        forever #(PCLK_HALF_NS) pclk = ~pclk;
      end
    join_none

    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    reset_all();
    idle_window_begin();
    check_read(ADDR_ID, ID_VALUE);
    idle_window_end();

    // A run may chain tests, separated by commas
    test_start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(test_start, i - 1));
        test_start = i + 1;
      end
    end

    foreach (tests[i]) begin
      case (tests[i])
        "workload":      run_workload();
        "alarm":         run_alarm();
        "backpressure":  run_backpressure();
        "stall":         run_stall();
        "overflow":      run_overflow();
        "reset_core":    run_reset_core();
        "reset_apb":     run_reset_apb();
        "registers":     run_registers();
        "revision":      run_revision();
        "review":        run_review();
        "throttle":      run_throttle();
        "throttle_wrap": run_throttle_wrap();
        "droop_peak":    run_droop_peak();
        "alarm_status":  run_alarm_status();
        default:         bench_fail($sformatf("unknown test %s", tests[i]));
      endcase
    end

    repeat (20) @(posedge clk);
    $display("%0d core-domain transfers, at most %0d wait cycles", core_transfers, core_waited_max);

    // Lane clock gates
    if (gate_cells == 0) begin
      $display("note: no gate check bound in this bench, lane clock gates not watched");
    end else if (gate_cells != LANES) begin
      bench_fail($sformatf("%0d ICG cells watched, expected one for each of the %0d lanes", gate_cells, LANES));
    end else if (idle_edges == 0) begin
      bench_fail("no idle window, lane clock gates not checked");
    end else begin
      $display("%0d lane clock gates stayed closed over %0d idle clk edges", gate_cells, idle_edges);
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
