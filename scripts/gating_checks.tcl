# ============================================================================
# gating_checks.tcl : clock gating setup checks at slow after the tree
# ============================================================================
# Times the enable pin of every clock gate against the gate's clock, mode
# func, slow corner alone, on the parasitics that sign-off extracted (SPEF).
# Writes the five worst checks and a count to REPORT, and fails on a
# slack under LEAST_SLACK (0 by default), on a gate without a timed check, or on missing input.

proc fail {message} {
    puts stderr "gating_checks: $message"
    exit 1
}
set timing_corners {slow {slow_1p08V_125C slow_1p08V_125C}}
source [file join [file dirname [info script]] .. flow setup.tcl]

set database $build_dir/6_final.odb
if {![file isfile $database]} { fail "no routed database at $database" }
if {![info exists ::env(SPEF)] || ![file isfile $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    fail "SPEF must name the slow corner's extracted parasitics"
}
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/gating_checks.txt"}]
# Least slack that passes; a higher one shows the check failing
set least [expr {[info exists ::env(LEAST_SLACK)] ? $::env(LEAST_SLACK) : 0.0}]

read_db $database
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc

set enables [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*"] -filter "lib_pin_name == GATE"]
if {![llength $enables]} { fail "no clock gate found" }
set worst {}
set untimed 0
set failing 0
foreach pin $enables {
    set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} { incr untimed; continue }
    set slack [get_property $path slack]
    if {$slack < $least} { incr failing }
    lappend worst [list $slack [get_full_name $pin]]
}
set worst [lsort -real -index 0 $worst]
set out [open $report w]
puts $out "Clock gating setup checks, mode func, slow corner, sign-off parasitics"
puts $out [format "gates %d, timed %d, untimed %d, failing %d, worst slack %.3f ns" \
    [llength $enables] [llength $worst] $untimed $failing [lindex $worst 0 0]]
foreach row [lrange $worst 0 4] { puts $out [format "  %8.3f  %s" {*}$row] }
close $out
puts [read [set file [open $report]]]
close $file
if {$untimed || $failing} { fail "$failing failing and $untimed untimed clock gate enables" }
