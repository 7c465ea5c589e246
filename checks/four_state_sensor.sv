// =============================================================================
// four_state_sensor.sv : droop sensor at level zero, Icarus
// =============================================================================

module droop_sensor (
  input  logic       clk,
  input  logic       en,
  input  logic [5:0] thresh,
  output logic [5:0] code,
  output logic       alarm,
  inout  wire        VDDA,
  inout  wire        VSS
);

  localparam logic [5:0] LEVEL = 6'd0;

  always_ff @(posedge clk) begin
    code  <= LEVEL;
    alarm <= en && (LEVEL >= thresh);
  end

endmodule
