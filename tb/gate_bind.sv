// ============================================================================
// gate_bind.sv : edge probe on every clock gate cell
// ============================================================================
bind sg13g2_slgcp_1 gate_watch u_gate_watch (
  .gclk (GCLK)
);
