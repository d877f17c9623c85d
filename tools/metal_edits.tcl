# ============================================================================
# metal_edits.tcl : router hooks of the metal-only change
# ============================================================================

# Holds the changed nets to a range of routing layers
proc metal_keep_layers {names layers} {
    set_net_routing -layers $layers [get_nets $names]
}

# Routes the changed nets, mending antennas by metal alone and adding no cell
proc metal_route {drc_report} {
    detailed_route -output_drc $drc_report -bridge_antennas -no_timing -verbose 1
}
