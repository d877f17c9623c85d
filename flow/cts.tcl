# ============================================================================
# cts.tcl : clock trees, constraint reload and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place.odb
read_sdc $sdc_dir/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too, so leaves are clustered by
# eight.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -digits 3 > $build_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $build_dir/4_cts_hold.rpt
report_clock_skew > $build_dir/4_cts_skew.rpt
