# ============================================================================
# change_paths.tcl : setup and hold slack of the paths that the change made
# ============================================================================
# One corner a session, on the parasitics that sign-off extracted (SPEF).
# The endpoints are the registers whose next state the patch changed, and
# the start is the spare flop that became floor_hit.

set check_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set timing_corners [dict create $check_corner [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
} $check_corner]]
source [file join [file dirname [info script]] .. flow setup.tcl]

if {![info exists ::env(SPEF)] || ![file isfile $::env(SPEF)]} {
    puts stderr "change_paths: SPEF must name sign-off's parasitics"
    exit 1
}
read_db $build_dir/6_final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc

# ----------------------------------------------------------------------------
# Patched registers, from the patch itself
# ----------------------------------------------------------------------------
set patch [read [open $::env(PATCH)]]
if {![regexp -line {^patch_flop \{(\S+)\}} $patch -> flop]} {
    puts stderr "change_paths: no flop in the patch"
    exit 1
}
set endpoints [list "$flop/D"]
foreach {line name pin} [regexp -all -inline -line {^patch_rewire \{(\S+)\} (\S+) } $patch] {
    set inst [[ord::get_db_block] findInst $name]
    set output [expr {[$inst findITerm Q] ne "NULL" ? "" : [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}}] 0]}]
    if {$output eq ""} {
        lappend endpoints "$name/$pin"
    } else {
        # A gate of the read data: its register is the load of its output
        foreach load [[[$inst findITerm $output] getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
                lappend endpoints "[[$load getInst] getName]/D"
            }
        }
    }
}

puts [format "%-48s %-6s %8s %8s" endpoint corner setup hold]
foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    if {[llength $pin] != 1} {
        puts stderr "change_paths: no pin $endpoint"
        exit 1
    }
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
    puts [format "%-48s %-6s %8.3f %8.3f" $endpoint $check_corner $setup $hold]
}
foreach delay {max min} {
    set path [lindex [find_timing_paths -from [get_cells $flop] -path_delay $delay] 0]
    puts [format "from %-43s %-6s %8s %8.3f  to %s" $flop $check_corner $delay [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
