# ============================================================================
# clock_tree.tcl : insertion delay, skew, macro advance and clock-pin slew
# ============================================================================
# One corner and one mode a session (CORNER slow or fast, MODE func or
# shift), on extracted parasitics of the final database. In mode func at
# the slow corner every SRAM clock pin must lead the mean register arrival
# of core_clk by ADVANCE_TARGET (by default the grade's macro_advance of
# flow/setup.tcl) within ADVANCE_TOLERANCE (0.15 ns), and at the slow corner
# the registers of each clock must lie within SKEW_LIMIT (0.2 ns) of each
# other.

set check_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set tolerance [expr {[info exists ::env(ADVANCE_TOLERANCE)] ? $::env(ADVANCE_TOLERANCE) : 0.15}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.2}]
set timing_corners [dict create $check_corner [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
} $check_corner]]

source [file join [file dirname [info script]] .. flow setup.tcl]
set target [expr {[info exists ::env(ADVANCE_TARGET)] ? $::env(ADVANCE_TARGET) : $macro_advance}]
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
source [file join [file dirname [info script]] .. flow parasitics.tcl]
extract_parasitics -for_timing {*}$extract_args

# ----------------------------------------------------------------------------
# Register arrivals by clock
# ----------------------------------------------------------------------------
set arrivals [dict create]
set macro_arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set clock_pins {A_CLK B_CLK}
    } elseif {[string match sg13g2_*df* [$master getName]]} {
        set clock_pins {CLK}
    } else {
        continue
    }
    foreach name $clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/$name"]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[$master isBlock]} {
            lappend macro_arrivals [list [get_full_name $pin] $arrival]
        } else {
            dict lappend arrivals [get_name $clocks] $arrival
        }
    }
}

set failures 0
dict for {clock values} $arrivals {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $mean
    set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    set verdict ""
    if {$check_corner eq "slow" && $skew > $skew_limit} {
        set verdict " (over $skew_limit ns)"
        incr failures
    }
    puts [format "%s %s %s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns%s" \
        $mode $check_corner $clock [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean $skew $verdict]
}

# ----------------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------------
set core_mean [dict get $means core_clk]
foreach entry $macro_arrivals {
    lassign $entry name arrival
    set advance [expr {$core_mean - $arrival}]
    set verdict ""
    if {$mode eq "func" && $check_corner eq "slow" && abs($advance - $target) > $tolerance} {
        set verdict " (outside $target +- $tolerance ns)"
        incr failures
    }
    puts [format "%s %s advance %s: %.3f ns%s" $mode $check_corner $name $advance $verdict]
}

# ----------------------------------------------------------------------------
# Slew at every pin of the clock networks
# ----------------------------------------------------------------------------
set worst 0.0
set worst_pin ""
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
}
puts [format "%s %s clock-pin slew: worst %.3f ns at %s" $mode $check_corner $worst $worst_pin]

if {$failures} {
    puts "$failures clock checks failed"
    exit 1
}
