# ============================================================================
# eco_edits.tcl : router hooks for the ECO's sizing and buffering
# ============================================================================

# Keeps the netlist to sizes and buffers, which the frozen logic allows
proc eco_keep_logic {} {
    set_opt_config -keep_logic 1
}

# Repairs hold with buffers and sizes, moving no placed cell
proc eco_repair_hold {hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_pin_swap \
        -skip_gate_cloning -skip_remap
}

# Repairs setup with buffers and sizes, leaving the clock tree alone
proc eco_repair_setup {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_pin_swap \
        -skip_gate_cloning -skip_remap -skip_last_gasp -skip_buffer_removal
}
