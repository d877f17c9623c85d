# ============================================================================
# eco_plan.tcl : hold and slew misses of a routed layout
# ============================================================================
# One mode a session (MODE func or shift) at the slow, typical and fast
# corners, on sign-off's extraction, with the stepping's constraints
# (STEPPING, B by default). Hold ends are counted below 0 and below
# HOLD_MARGIN, by class of path and by the region of the end pin. Slew is
# counted against the constraints' limit and against SLEW_AIM.

set mode        [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stepping    [expr {[info exists ::env(STEPPING)] ? $::env(STEPPING) : "B"}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.03}]
set slew_aim    [expr {[info exists ::env(SLEW_AIM)] ? $::env(SLEW_AIM) : 0.675}]
set timing_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow eco_timing.tcl]

set database [expr {[info exists ::env(PLAN_DB)] ? $::env(PLAN_DB) : "$build_dir/6_final.odb"}]
set out_dir  [expr {[info exists ::env(PLAN_OUT)] ? $::env(PLAN_OUT) : "$build_dir/eco_plan"}]/$mode
read_db $database
set ::clock_tree_built 1
set ::stepping $stepping
read_sdc $sdc_dir/$mode.sdc
extract_as_signoff $out_dir

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Rows outside every region lie in the macro bands.
namespace eval floorplan {}
namespace eval floorplan [list source [file join [file dirname $database] 2_floorplan_regions.tcl]]
set region_names [lsort [array names floorplan::region]]
lappend region_names macro_bands

proc region_of {x y} {
    foreach name [lsort [array names ::floorplan::region]] {
        lassign $::floorplan::region($name) left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return $name }
    }
    return macro_bands
}

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# The instance of a pin, or NULL for a port
proc instance_of {pin} {
    if {[$pin is_top_level_port]} { return NULL }
    sta::sta_to_db_inst [$pin instance]
}

proc is_macro {inst} {
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

proc path_class {start end} {
    set start_inst [instance_of $start]
    set end_inst   [instance_of $end]
    set end_name   [expr {$end_inst eq "NULL" ? "" : [get_property $end lib_pin_name]}]
    if {$end_name in {SCD SCE}} { return scan }
    if {$end_name eq "RESET_B"} { return reset }
    if {[is_macro $start_inst]} { return macro_to_flop }
    if {[is_macro $end_inst]} { return flop_to_macro }
    if {$start_inst eq "NULL" || $end_inst eq "NULL"} { return port }
    return flop_to_flop
}

# Region of the end pin, or of the start for an output port
proc path_region {start end} {
    set pin $end
    if {[instance_of $end] eq "NULL"} { set pin $start }
    set inst [instance_of $pin]
    if {$inst eq "NULL"} { return macro_bands }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    region_of [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

set classes {scan macro_to_flop flop_to_macro flop_to_flop port reset}

# Ends up to this slack give the worst of each class.
set worst_window 0.5

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# The port budgets count from a reference register that the sign-off helper
# picks here as another one than in sign-off, clocked up to 0.21 ns later, so
# input port paths read better than in sign-off (tpl_data[124] on R10: 0.353
# against 0.125 ns at the slow corner, 0.103 against 0.030 ns at the fast
# one). The port class is only a guide.
set counts [dict create]
set worst  [dict create]
set listing [open $out_dir/hold_ends.txt w]
foreach corner [dict keys $timing_corners] {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $worst_window]
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        set start [get_property $path_end startpoint]
        set end   [get_property $path_end endpoint]
        set class  [path_class $start $end]
        if {![dict exists $worst $class $corner] || $slack < [dict get $worst $class $corner]} {
            dict set worst $class $corner $slack
        }
        if {$slack >= $hold_margin} continue
        set region [path_region $start $end]
        set kind [expr {$slack < 0 ? "failing" : "near"}]
        dict incr counts [list $class $corner $kind]
        dict incr counts [list $region $corner $kind]
        puts $listing [format "%-5s %-13s %-12s %8.4f %s -> %s" $corner $class $region $slack \
            [get_full_name $start] [get_full_name $end]]
    }
}
close $listing

puts ""
puts "Worst hold, stepping $stepping, mode $mode"
foreach corner [dict keys $timing_corners] {
    set worst_hold [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
    puts [format "%-6s %8.3f ns, %s -> %s" $corner [get_property $worst_hold slack] \
        [get_full_name [get_property $worst_hold startpoint]] [get_full_name [get_property $worst_hold endpoint]]]
}

proc count {key corner kind} {
    if {[dict exists $::counts [list $key $corner $kind]]} { return [dict get $::counts [list $key $corner $kind]] }
    return 0
}

puts ""
puts "Hold ends, stepping $stepping, mode $mode: failing (below 0) and near (0 to $hold_margin ns)"
puts [format "%-14s %-16s %-16s %-16s %s" class slow typ fast "worst slow/typ/fast (ns, - over $worst_window)"]
foreach class $classes {
    set line [format "%-14s" $class]
    set worst_line {}
    foreach corner [dict keys $timing_corners] {
        append line [format " %-16s" "[count $class $corner failing] / [count $class $corner near]"]
        if {[dict exists $worst $class $corner]} {
            lappend worst_line [format %.3f [dict get $worst $class $corner]]
        } else {
            lappend worst_line -
        }
    }
    puts "$line [join $worst_line /]"
}
puts ""
puts [format "%-14s %-16s %-16s %-16s" region slow typ fast]
foreach region $region_names {
    set line [format "%-14s" $region]
    foreach corner [dict keys $timing_corners] {
        append line [format " %-16s" "[count $region $corner failing] / [count $region $corner near]"]
    }
    puts $line
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
proc worst_of {pins} {
    set worst_pin ""
    set worst_slew 0.0
    dict for {pin slew} $pins {
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $pin
        }
    }
    list $worst_pin $worst_slew
}

# Sign-off holds scan_en and test_mode to the slew limit in every mode,
# though case analysis keeps them constant in each.
unset_case_analysis [get_ports {scan_en test_mode}]

puts ""
puts "Slew, stepping $stepping, mode $mode: pins over the limit and over the aim of $slew_aim ns"
puts [format "%-6s %-12s %-12s %s" corner "over limit" "over aim" worst]
set over_limit [dict create]
foreach corner [dict keys $timing_corners] {
    report_check_types -max_slew -violators -corner $corner -digits 4 -no_line_splits > $out_dir/slew_$corner.rpt
    dict set over_limit $corner [slew_misses $out_dir/slew_$corner.rpt]
}
set_max_transition $slew_aim [current_design]
foreach corner [dict keys $timing_corners] {
    report_check_types -max_slew -violators -corner $corner -digits 4 -no_line_splits > $out_dir/slew_aim_$corner.rpt
    set over_aim [slew_misses $out_dir/slew_aim_$corner.rpt]
    lassign [worst_of [dict get $over_limit $corner]] worst_pin worst_slew
    puts [format "%-6s %-12d %-12d %s" $corner [dict size [dict get $over_limit $corner]] [dict size $over_aim] \
        [expr {$worst_pin eq "" ? "-" : [format "%s %.3f ns" $worst_pin $worst_slew]}]]
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
puts ""
puts "Setup, stepping $stepping, mode $mode: worst slack and failing ends"
foreach corner [dict keys $timing_corners] {
    set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
    set worst_setup [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0]
    puts [format "%-6s %8.3f ns, %d failing" $corner [get_property $worst_setup slack] [llength $ends]]
}
