# ============================================================================
# views_sdc.tcl : boundary constraints of the block for integration
# ============================================================================
# Usage: tclsh views_sdc.tcl MODE.sdc OUT.sdc
#
# The block's SDC is run with its commands recorded instead of applied. A
# command is kept when it names only ports, clocks or the design. Those on
# inner pins or cells (the crossings) mean nothing outside the block, and the
# derates are left out because the timing model already carries them. An SDC
# command that is not known here stops the script.

lassign $argv sdc out

# ----------------------------------------------------------------------------
# Object queries
# ----------------------------------------------------------------------------
# Each query returns its own command text, so that it can be written back.
proc query_text {command patterns} {
    if {$patterns eq ""} { return "\[$command\]" }
    return "\[$command [list $patterns]\]"
}
foreach command {get_ports get_clocks get_pins get_cells get_nets} {
    proc $command {args} "query_text $command \[lindex \$args end\]"
}
foreach command {all_inputs all_outputs all_clocks current_design} {
    proc $command {} "query_text $command {}"
}

# A bus bit written without braces (scan_in[7]) reads as a command named by
# its index, which the timer takes back as text. So does this.
rename unknown unknown_command
proc unknown {args} {
    if {[llength $args] == 1 && [string is integer -strict [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
    }
    uplevel 1 [list unknown_command {*}$args]
}

# ----------------------------------------------------------------------------
# Recorded commands
# ----------------------------------------------------------------------------
set kept {}
set inner 0
set derates 0

proc argument_text {argument} {
    if {[string match {\[*\]} $argument]} { return $argument }
    return [list $argument]
}

proc record {command args} {
    if {[lsearch -regexp $args {^\[get_(pins|cells|nets) }] >= 0} {
        incr ::inner
        return
    }
    lappend ::kept [join [concat $command [lmap argument $args { argument_text $argument }]]]
}

foreach command {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
    set_driving_cell set_input_transition set_load set_max_transition
    set_max_capacitance set_max_fanout set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path
} {
    proc $command {args} "record $command {*}\$args"
}
proc set_timing_derate {args} { incr ::derates }

source $sdc

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
if {![llength [lsearch -all -regexp $kept {^create_clock }]]} {
    error "no clock in $sdc"
}
if {![llength [lsearch -all -regexp $kept {^set_(input|output)_delay }]]} {
    error "no port delay in $sdc"
}

set name [file rootname [file tail $out]]
set file [open $out w]
puts $file "# $name : aligner boundary constraints"
puts $file "# Written by scripts/views_sdc.tcl from $sdc."
puts $file "# Port delays count from the mean arrival of each clock at the block's"
puts $file "# registers. Left out: $inner commands on inner pins or cells and"
puts $file "# $derates derates, which the timing model carries."
puts $file ""
puts $file [join $kept \n]
close $file

puts "$out: [llength $kept] commands kept, $inner on inner pins or cells and $derates derates left out"
