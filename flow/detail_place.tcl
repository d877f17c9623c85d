# ============================================================================
# detail_place.tcl : electrical repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_1_global_place.odb
read_sdc $sdc_dir/func.sdc
source [file join [file dirname [info script]] parasitics.tcl]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# repair_design also builds the buffer tree of the scan enable, which reaches
# every flop.
# Sign-off wants a buffer at every port that switches, so that the port's
# load and drive do not reach into the logic.
# Timing-driven global placement buffers some port nets itself. Such a
# buffer keeps buffer_ports off its port, and a later repair may remove it,
# which leaves the port on logic, so these go first.
set port_nets    [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
set port_buffers [get_cells -of_objects [get_pins -of_objects $port_nets] -filter "ref_name =~ sg13g2_buf_*"]
remove_buffers $port_buffers
buffer_ports
estimate_parasitics -placement
# Constant pins share tie cells by place; the spare clusters keep their own.
set tie_cells [get_cells -filter "ref_name =~ sg13g2_tie*"]
set tie_cells [lmap cell $tie_cells { expr {[string match spare_* [get_full_name $cell]] ? [continue] : $cell} }]
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $tie_cells -filter "direction == output"]]
source [file join [file dirname [info script]] tie_share.tcl]
repair_design

# A setup margin makes repair work past the placement estimate, so that
# sign-off keeps 0.3 ns of setup slack for late changes. The estimate read
# the worst setup 0.205 ns (release 1.2 base) and 0.399 ns (first gated base)
# below sign-off's, so the margin is 0.3 ns less the smaller of the two.
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_design

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $build_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place_electrical.rpt
set summary [open $build_dir/3_place_summary.txt w]
puts $summary [format "wns %.3f" [sta::worst_slack -max]]
puts $summary [format "tns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns %.3f" [sta::worst_slack -min]]
close $summary
