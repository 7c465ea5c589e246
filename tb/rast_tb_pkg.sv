// =============================================================================
// rast_tb_pkg.sv : testbench failure reporting and gate state
// =============================================================================

package rast_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  bit failed = 1'b0;

  // Lane clock gates. The main sequence raises lanes_idle over windows in
  // which no lane has work, and each bound gate check counts itself.
  bit          lanes_idle = 1'b0;
  int unsigned gate_cells = 0;

  // Only the first failure is reported, so BENCH FAIL stays the last bench
  // line. The caller is parked, because $finish takes effect only at the end
  // of the time step and the caller's own code would otherwise run on.
  task automatic bench_fail(input string message);
    if (!failed) begin
      $display("[%0.3f ns] %s", $realtime, message);
      $display("BENCH FAIL");
    end
    failed = 1'b1;
    $finish;
    wait (failed == 1'b0);
  endtask

endpackage
