// =============================================================================
// rast_tb_gate_bind.sv : gate check on every lane clock gate
// =============================================================================

bind ICGx1_ASAP7_75t_R rast_tb_gate_check u_gate_check (
  .GCLK (GCLK)
);
