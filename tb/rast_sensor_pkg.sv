// =============================================================================
// rast_sensor_pkg.sv : droop level and pins seen by the sensor model
// =============================================================================

package rast_sensor_pkg;
  int unsigned droop_level = 0;

  // Input pins as the model sees them
  logic        enable_pin;
  logic [5:0]  threshold_pin;
endpackage
