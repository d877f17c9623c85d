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
source [file join [file dirname [info script]] parasitics.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Capacity kept back for what the global router does not see. On layout L8
# the cells' pin stubs and Via1 landings took 7% of the Metal2 tracks over
# the free core, twice that in the densest rows, and the Via2 landings 3% of
# Metal3. Above Metal3 only via landings and the router's detours remain.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1

global_route -allow_congestion -verbose -congestion_report_file $build_dir/5_1_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Nets that take the spine around a bank row are far longer than their
# placement estimate, so slew and setup are repaired on the routes.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $build_dir/5_1_grt_electrical_before.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_1_congestion_repaired.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -digits 3 > $build_dir/5_1_grt_setup.rpt
report_checks -path_delay min -digits 3 > $build_dir/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/5_1_grt_electrical.rpt
write_db $build_dir/5_1_grt.odb
if {[info exists ::env(STOP_AFTER_GLOBAL_ROUTE)]} { exit }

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
