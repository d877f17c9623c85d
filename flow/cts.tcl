# ============================================================================
# cts.tcl : clock trees, macro early tap and timing repair
# ============================================================================

set timing_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place.odb
read_sdc $sdc_dir/func.sdc
source [file join [file dirname [info script]] parasitics.tcl]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too. The skew bound keeps the
# builder from trading skew for slack, which left 0.7 ns of skew in a trial.
# The builder keeps back about 170 ps for legalizing and routing, so a bound
# of 50 ps gives the tightest tree it can build (0.10 ns of register skew on
# layout L9, against 0.14 ns at 150 ps). The builder's own leaf slew aim of
# 84 ps took 13 to 16 levels to the registers. Leaves aimed at 0.15 ns, far
# inside the 1.0 ns limit, took 11 to 14 and 0.17 ns less insertion delay,
# with 0.251 ns of register skew on global routes against 0.274 ns.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.05 -max_slew 0.15

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean register arrival.
source [file join [file dirname [info script]] gated_buffers.tcl]

set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro early tap
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] macro_tap.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold into the SRAMs needs 0.1 ns in hand, and hold is repaired at both
# corners at once.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

write_db  $build_dir/4_1_cts.odb
write_def $build_dir/4_1_cts.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -digits 3 > $build_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $build_dir/4_cts_hold.rpt
report_clock_skew > $build_dir/4_cts_skew.rpt
