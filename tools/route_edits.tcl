# ============================================================================
# route_edits.tcl : router hooks that place and route small edits
# ============================================================================

# Opens the session, before the first edit
proc edits_open {} {
    follow_edits
}

# Places the changed cells, routes the changed nets and extracts again
proc edits_route {extract_args} {
    follow_edits -detailed -extract_args $extract_args
}

proc edits_close {} {
    global_route -end_incremental
}

# Repairs setup, hold and limits on extracted routed wires
proc repair_on_routed_wires {setup_margin hold_margin extract_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args
}
