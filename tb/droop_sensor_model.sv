// =============================================================================
// droop_sensor_model.sv : droop sensor simulation model
// =============================================================================

/* verilator lint_off DECLFILENAME */
// The model takes the macro's own name, so it can replace the stub.
module droop_sensor (
  input  logic       clk,
  input  logic       en,
  input  logic [5:0] thresh,
  output logic [5:0] code,
  output logic       alarm
);

  always_ff @(posedge clk) begin
    if (rast_sensor_pkg::droop_level > 63) begin
      code <= 6'd63;
    end else begin
      code <= 6'(rast_sensor_pkg::droop_level);
    end
    alarm <= en && (rast_sensor_pkg::droop_level >= 32'(thresh));
  end

  // The bench times register writes by these pins
  always_comb begin
    rast_sensor_pkg::enable_pin    = en;
    rast_sensor_pkg::threshold_pin = thresh;
  end

endmodule
/* verilator lint_on DECLFILENAME */
