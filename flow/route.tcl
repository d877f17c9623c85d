# ============================================================================
# route.tcl : global route, antennas, fill cells and detailed route
# ============================================================================

set timing_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Metal2 keeps room for pin access and Metal3 for the vias to it, which
# shortens detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $build_dir/5_1_congestion.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -digits 3 > $build_dir/5_1_grt_setup.rpt
report_checks -path_delay min -digits 3 > $build_dir/5_1_grt_hold.rpt
write_db $build_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Antennas and fill cells
# ----------------------------------------------------------------------------
# Fill cells go in before detailed routing, so that the router sees them.
# Decap cells are left out because they break rule M1.b.
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_time_limit $::env(ROUTE_SECONDS) -verbose 1

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def
