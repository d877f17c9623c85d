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
