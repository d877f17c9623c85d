# ============================================================================
# hold_shift.tcl : hold repair of the scan shift mode
# ============================================================================
# Shift paths are timed only in mode shift, so their hold repair runs on the
# tree's database with the shift constraints, and mode func is timed again
# afterwards in the routing stage.

set timing_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_dir/shift.sdc
source [file join [file dirname [info script]] parasitics.tcl]
set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -digits 3 > $build_dir/4_cts_shift_hold.rpt
