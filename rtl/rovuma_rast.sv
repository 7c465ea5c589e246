// =============================================================================
// rovuma_rast.sv : tile rasterizer slice top level
// =============================================================================

module rovuma_rast #(
  parameter int LANES = 2
) (
  // West: Gaussians from the sort engine
  input  logic          gs_valid,
  output logic          gs_ready,
  input  logic [159:0]  gs_data,

  // East: pixels to the compositor
  output logic          px_valid,
  input  logic          px_ready,
  output logic [127:0]  px_data,
  output logic          px_last,
  output logic [13:0]   px_tile,

  // North: APB
  input  logic          pclk,
  input  logic          presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // South: power manager, scan, clock and reset
  output logic [5:0]    pm_droop_code,
  output logic          pm_droop_alarm,
  output logic          pm_throttle_ack,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]    scan_out,
  input  logic          clk,
  input  logic          rst_n
);

  // Records leave the test unit while a FIFO still has room for every push
  // that the stall cannot stop in time.
  localparam int FIFO_FULL_LEVEL = 28;
  localparam int FIFOS           = 4 / LANES;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic rst;
  logic prst;

  rast_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  rast_reset_sync u_apb_reset (
    .clk   (pclk),
    .rst_n (presetn),
    .rst   (prst)
  );

  // ===========================================================================
  // Box stage, tile buffer and contribution test
  // ===========================================================================

  logic                 box_ready;
  logic                 overflow;
  logic [1:0]           feature_write;
  logic [7:0]           feature_write_address;
  logic [127:0]         feature_write_data;
  logic [1:0]           index_write;
  logic [7:0]           index_write_address;
  logic [31:0]          index_write_data;
  logic [1:0]           bank_ready;
  logic [1:0][49:0]     bank_tile;
  logic [1:0]           bank_release;
  logic                 box_busy;

  logic [1:0]           feature_read;
  logic [7:0]           feature_read_address;
  logic [1:0][127:0]    feature_read_data;
  logic [1:0]           index_read;
  logic [7:0]           index_read_address;
  logic [1:0][31:0]     index_read_data;

  logic [3:0]           fifo_push;
  logic [137:0]         fifo_record;
  logic [3:0]           fifo_full;
  logic                 ctu_busy;

  rast_box u_box (
    .clk                   (clk),
    .rst                   (rst),
    .gs_valid              (gs_valid),
    .gs_ready              (box_ready),
    .gs_data               (gs_data),
    .overflow              (overflow),
    .feature_write         (feature_write),
    .feature_write_address (feature_write_address),
    .feature_write_data    (feature_write_data),
    .index_write           (index_write),
    .index_write_address   (index_write_address),
    .index_write_data      (index_write_data),
    .bank_ready            (bank_ready),
    .bank_tile             (bank_tile),
    .bank_release          (bank_release),
    .busy                  (box_busy)
  );

  rast_tile_buffer u_tile_buffer (
    .clk                   (clk),
    .feature_write         (feature_write),
    .feature_write_address (feature_write_address),
    .feature_write_data    (feature_write_data),
    .index_write           (index_write),
    .index_write_address   (index_write_address),
    .index_write_data      (index_write_data),
    .feature_read          (feature_read),
    .feature_read_address  (feature_read_address),
    .feature_read_data     (feature_read_data),
    .index_read            (index_read),
    .index_read_address    (index_read_address),
    .index_read_data       (index_read_data)
  );

  rast_ctu u_ctu (
    .clk                  (clk),
    .rst                  (rst),
    .bank_ready           (bank_ready),
    .bank_tile            (bank_tile),
    .bank_release         (bank_release),
    .index_read           (index_read),
    .index_read_address   (index_read_address),
    .index_read_data      (index_read_data),
    .feature_read         (feature_read),
    .feature_read_address (feature_read_address),
    .feature_read_data    (feature_read_data),
    .fifo_push            (fifo_push),
    .fifo_record          (fifo_record),
    .fifo_full            (fifo_full),
    .busy                 (ctu_busy)
  );

  // ===========================================================================
  // Render lanes
  // ===========================================================================

  logic                 throttle;
  logic [LANES-1:0]     lane_gate_enable;
  logic [LANES-1:0]     lane_blend;

  logic [LANES-1:0]     drain_slot;
  logic [LANES-1:0]     drain_bank;
  logic [4*LANES-1:0]   drain_pixel;
  logic [LANES-1:0]     drain_read;
  logic [LANES-1:0]     drain_release;
  logic [LANES-1:0]     drain_owned;
  logic [16*LANES-1:0]  drain_fresh;
  logic [14*LANES-1:0]  drain_tile;
  logic [LANES-1:0]     drain_read_ack;
  logic [LANES-1:0]     drain_release_ack;
  logic [64*LANES-1:0]  drain_data;

  // With two lanes, lane 0 serves mini-tiles 0 and 3 and lane 1 serves 1
  // and 2, so a horizontal or vertical edge loads both lanes alike.
  function automatic int minitile_of(input int lane, input int fifo);
    if (LANES == 4)
      return lane;
    else
      return (fifo == 0) ? lane : 3 - lane;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [FIFOS-1:0] push;
    logic [FIFOS-1:0] full;

    for (genvar fifo = 0; fifo < FIFOS; fifo++) begin : g_fifo
      assign push[fifo]                             = fifo_push[minitile_of(lane, fifo)];
      assign fifo_full[minitile_of(lane, fifo)]     = full[fifo];
    end

    rast_lane #(
      .LANE            (lane),
      .LANES           (LANES),
      .FIFO_FULL_LEVEL (FIFO_FULL_LEVEL)
    ) u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .throttle          (throttle),
      .push              (push),
      .record            (fifo_record),
      .full              (full),
      .gate_enable       (lane_gate_enable[lane]),
      .blend             (lane_blend[lane]),
      .drain_slot        (drain_slot[lane]),
      .drain_bank        (drain_bank[lane]),
      .drain_pixel       (drain_pixel[4*lane +: 4]),
      .drain_read        (drain_read[lane]),
      .drain_release     (drain_release[lane]),
      .drain_owned       (drain_owned[lane]),
      .drain_fresh       (drain_fresh[16*lane +: 16]),
      .drain_tile        (drain_tile[14*lane +: 14]),
      .drain_read_ack    (drain_read_ack[lane]),
      .drain_release_ack (drain_release_ack[lane]),
      .drain_data        (drain_data[64*lane +: 64])
    );
  end

  // ===========================================================================
  // Drain
  // ===========================================================================

  logic drain_valid;

  rast_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk               (clk),
    .rst               (rst),
    .drain_slot        (drain_slot),
    .drain_bank        (drain_bank),
    .drain_pixel       (drain_pixel),
    .drain_read        (drain_read),
    .drain_release     (drain_release),
    .drain_owned       (drain_owned),
    .drain_fresh       (drain_fresh),
    .drain_tile        (drain_tile),
    .drain_read_ack    (drain_read_ack),
    .drain_release_ack (drain_release_ack),
    .drain_data        (drain_data),
    .px_valid          (drain_valid),
    .px_ready          (px_ready),
    .px_data           (px_data),
    .px_last           (px_last),
    .px_tile           (px_tile)
  );

  // ===========================================================================
  // APB, register crossing and core registers
  // ===========================================================================

  logic        apb_ready;
  logic        cdc_start;
  logic        cdc_finish;
  logic [2:0]  cdc_index;
  logic        cdc_write;
  logic [31:0] cdc_wdata;
  logic        cdc_busy;
  logic        cdc_done;
  logic [31:0] cdc_rdata;
  logic        cdc_error;
  logic        cdc_core_ready;

  logic        core_access;
  logic [2:0]  core_index;
  logic        core_write;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;

  logic        tile_done;
  logic        throttle_start;
  logic        sensor_enable;
  logic [5:0]  alarm_threshold;
  logic [15:0] throttle_hold;

  rast_apb u_apb (
    .pclk           (pclk),
    .prst           (prst),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_ready),
    .apb_pslverr    (apb_pslverr),
    .cdc_start      (cdc_start),
    .cdc_finish     (cdc_finish),
    .cdc_index      (cdc_index),
    .cdc_write      (cdc_write),
    .cdc_wdata      (cdc_wdata),
    .cdc_busy       (cdc_busy),
    .cdc_done       (cdc_done),
    .cdc_rdata      (cdc_rdata),
    .cdc_error      (cdc_error),
    .cdc_core_ready (cdc_core_ready)
  );

  rast_cdc u_cdc (
    .pclk           (pclk),
    .prst           (prst),
    .apb_start      (cdc_start),
    .apb_finish     (cdc_finish),
    .apb_index      (cdc_index),
    .apb_write      (cdc_write),
    .apb_wdata      (cdc_wdata),
    .apb_busy       (cdc_busy),
    .apb_done       (cdc_done),
    .apb_rdata      (cdc_rdata),
    .apb_error      (cdc_error),
    .apb_core_ready (cdc_core_ready),
    .clk            (clk),
    .rst            (rst),
    .core_access    (core_access),
    .core_index     (core_index),
    .core_write     (core_write),
    .core_wdata     (core_wdata),
    .core_rdata     (core_rdata)
  );

  assign tile_done = px_valid & px_ready & px_last;

  rast_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (clk),
    .rst             (rst),
    .access          (core_access),
    .index           (core_index),
    .write           (core_write),
    .wdata           (core_wdata),
    .rdata           (core_rdata),
    .overflow        (overflow),
    .tile_done       (tile_done),
    .blend           (lane_blend),
    .throttle        (throttle),
    .throttle_start  (throttle_start),
    .alarm           (pm_droop_alarm),
    .droop_code      (pm_droop_code),
    .sensor_enable   (sensor_enable),
    .alarm_threshold (alarm_threshold),
    .throttle_hold   (throttle_hold)
  );

  // ===========================================================================
  // Droop sensor and throttle
  // ===========================================================================

  logic       sensor_en;
  logic [5:0] sensor_thresh;
  logic [5:0] sensor_code;
  logic       sensor_alarm;

  // The sensor's VDDA and VSS pins are joined by the flow's global
  // connection rules, so the instance leaves them out.
  /* verilator lint_off PINMISSING */
  droop_sensor u_sensor (
    .clk    (clk),
    .en     (sensor_en),
    .thresh (sensor_thresh),
    .code   (sensor_code),
    .alarm  (sensor_alarm)
  );
  /* verilator lint_on PINMISSING */

  rast_droop #(
    .LANES (LANES)
  ) u_droop (
    .clk              (clk),
    .rst              (rst),
    .sensor_enable    (sensor_enable),
    .alarm_threshold  (alarm_threshold),
    .throttle_hold    (throttle_hold),
    .sensor_en        (sensor_en),
    .sensor_thresh    (sensor_thresh),
    .sensor_code      (sensor_code),
    .sensor_alarm     (sensor_alarm),
    .lane_gate_enable (lane_gate_enable),
    .throttle         (throttle),
    .throttle_start   (throttle_start),
    .pm_droop_code    (pm_droop_code),
    .pm_droop_alarm   (pm_droop_alarm),
    .pm_throttle_ack  (pm_throttle_ack)
  );

  // ===========================================================================
  // Port gating and scan
  // ===========================================================================

  assign gs_ready   = box_ready & ~rst;
  assign px_valid   = drain_valid & ~rst;
  assign apb_pready = apb_ready & ~prst;

  // Each chain's last flop reaches scan_out through an AND with scan_en
  // that the scan stitching inserts, so scan_out is low in functional mode.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_busy;
  assign unused_busy = box_busy | ctu_busy;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
