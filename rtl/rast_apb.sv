// =============================================================================
// rast_apb.sv : APB slave and APB-domain registers
// =============================================================================

module rast_apb (
  input  logic        pclk,
  input  logic        prst,

  // APB port
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Register crossing
  output logic        cdc_start,
  output logic        cdc_finish,
  output logic [2:0]  cdc_index,
  output logic        cdc_write,
  output logic [31:0] cdc_wdata,
  input  logic        cdc_busy,
  input  logic        cdc_done,
  input  logic [31:0] cdc_rdata,
  input  logic        cdc_error,
  input  logic        cdc_core_ready
);

  // Register map, word addresses
  localparam logic [3:0]  WORD_ID             = 4'd0;
  localparam logic [3:0]  WORD_SCRATCH        = 4'd1;
  localparam logic [3:0]  WORD_TILE_COUNT     = 4'd5;
  localparam logic [3:0]  WORD_DROOP_PEAK     = 4'd8;
  localparam logic [3:0]  WORD_REVISION       = 4'd9;
  localparam logic [31:0] ID_VALUE            = 32'h5241_5354;
  // Release 2.0: major number in bits 15:8, minor number in bits 7:0
  localparam logic [31:0] REVISION_VALUE      = 32'h0000_0200;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LAUNCH,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [31:0] scratch;
  logic        scratch_write;
  logic [31:0] response_data;
  logic        response_error;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic [3:0]  word;
  logic        mapped;
  logic        read_only;
  logic        core_word;
  logic        refused;
  logic        held_access;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign word      = apb_paddr[5:2];
  assign mapped    = (apb_paddr[11:6] == 6'd0)
                  && (apb_paddr[1:0] == 2'd0)
                  && (word <= WORD_REVISION);
  assign read_only = (word == WORD_ID)
                  || ((word >= WORD_TILE_COUNT) && (word < WORD_DROOP_PEAK))
                  || (word == WORD_REVISION);
  assign core_word = (word != WORD_ID) && (word != WORD_SCRATCH) && (word != WORD_REVISION);

  // A transfer that this logic had already taken when an APB reset began is
  // refused if the master still holds it afterwards, so a write that may have
  // reached the core is not repeated. A setup phase inside the reset is new.
  always_ff @(posedge pclk) begin
    if (!apb_psel) begin
      held_access <= 1'b0;
    end else if ((state == STATE_RESPOND) && !prst) begin
      held_access <= 1'b0;
    end else if ((state == STATE_IDLE) && !prst) begin
      held_access <= 1'b1;
    end
  end

  assign refused = (apb_penable && held_access)
                || !mapped
                || (apb_pwrite && read_only)
                || (core_word && !cdc_core_ready);

  // DROOP_PEAK crosses as index 0, which ID never uses.
  assign cdc_index = word[2:0];
  assign cdc_write = apb_pwrite;
  assign cdc_wdata = apb_pwdata;

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next     = state;
    scratch_write  = 1'b0;
    cdc_start      = 1'b0;
    cdc_finish     = 1'b0;
    response_data  = 32'd0;
    response_error = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (apb_psel) begin
          if (refused) begin
            state_next     = STATE_RESPOND;
            response_error = 1'b1;
          end else if (!core_word) begin
            state_next    = STATE_RESPOND;
            scratch_write = apb_pwrite;
            if (!apb_pwrite) begin
              case (word)
                WORD_SCRATCH:  response_data = scratch;
                WORD_REVISION: response_data = REVISION_VALUE;
                default:       response_data = ID_VALUE;
              endcase
            end
          end else if (cdc_busy) begin
            state_next = STATE_LAUNCH;
          end else begin
            state_next = STATE_WAIT;
            cdc_start  = 1'b1;
          end
        end
      end

      // The bus is only read while the master holds the transfer. An APB
      // reset acts two edges late, and the master may drop the transfer and
      // drive an idle bus in between.
      STATE_LAUNCH: begin
        if (!(apb_psel && apb_penable)) begin
          state_next = STATE_IDLE;
        end else if (!cdc_core_ready) begin
          state_next     = STATE_RESPOND;
          response_error = 1'b1;
        end else if (!cdc_busy) begin
          state_next = STATE_WAIT;
          cdc_start  = 1'b1;
        end
      end

      STATE_WAIT: begin
        if (cdc_done) begin
          state_next     = STATE_RESPOND;
          cdc_finish     = 1'b1;
          response_error = cdc_error;
          if (!apb_pwrite && !cdc_error) begin
            response_data = cdc_rdata;
          end
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      state     <= STATE_IDLE;
      pslverr_q <= 1'b0;
    end else begin
      state     <= state_next;
      pslverr_q <= response_error;
    end
  end

  always_ff @(posedge pclk) begin
    prdata_q <= response_data;
  end

  assign apb_pready  = (state == STATE_RESPOND);
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // ---------------------------------------------------------------------------
  // APB-domain registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (prst) begin
      scratch <= 32'd0;
    end else if (scratch_write) begin
      scratch <= apb_pwdata;
    end
  end

endmodule
