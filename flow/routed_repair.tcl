# ============================================================================
# routed_repair.tcl : setup, hold and slew repair on extracted parasitics
# ============================================================================
# Detours of the router lengthen some nets well past the placement estimate,
# and the SRAM inputs lose hold where the early tap came out later than
# planned. The margins cover the difference between the router's quick
# extraction and the sign-off extraction (0.26 ns on the worst setup path).

set timing_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc

source [file join [file dirname [info script]] parasitics.tcl]
set_dont_use $dont_use_cells
set_thread_count $::env(ROUTE_THREADS)

# Sign-off holds the scan enable and the test mode to the slew limit in every
# mode, though case analysis keeps them constant in each, so the repair sees
# them free.
unset_case_analysis [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_balance.tcl]

# ----------------------------------------------------------------------------
# SRAM delay chains
# ----------------------------------------------------------------------------
# Tuned ahead of the repair, which then mends the hold and setup that a
# moved SRAM clock changes.
source [file join [file dirname [info script]] macro_retap.tcl]

# A retapped chain loads the tree net that it hangs on, which made the
# gated branches of MAC cells 0 and 2 later by 0.08 ns on the base with
# spare cells, so the registers are evened out once more.
source [file join [file dirname [info script]] clock_balance.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The repair's extraction read the 200 worst slews of the first gated base
# within 0.015 ns of sign-off's (0.687 against 0.692 ns at worst). The aim is
# the B-stepping's limit of 0.75 ns less that, so that the B ECO starts
# within its limit; the A limit is 1.0 ns.
set_max_transition 0.735 [current_design]

repair_on_routed_wires 0.3 0.1 $extract_args

write_db  $build_dir/5_2_repaired.odb
write_def $build_dir/5_2_repaired.def
