# ============================================================================
# views_port_timing.tcl : port slacks of the block or its timing model
# ============================================================================
# One corner a session (CORNER slow, typ or fast, MODE func or shift). SIDE
# block times the routed block on its extracted parasitics, SIDE model times
# a wrapper around the abstract and the Liberty model of MODEL_MODE and
# MODEL_CORNER (default MODE and CORNER). Both sides take the constraints of
# MODE that the model was written from, without driving cells, and count
# port delays from the clock ports, because the model refers every arc to
# its clock pin. PORTS_FILE names the output in place of
# check/ports_SIDE_MODE_CORNER.tsv.

set check_corner $::env(CORNER)
set side $::env(SIDE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set model_mode [expr {[info exists ::env(MODEL_MODE)] ? $::env(MODEL_MODE) : $mode}]
set model_corner [expr {[info exists ::env(MODEL_CORNER)] ? $::env(MODEL_CORNER) : $check_corner}]
foreach value [list $mode $model_mode] {
    if {$value ni {func shift}} { error "MODE and MODEL_MODE must be func or shift, not $value" }
}
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set timing_corners [dict create $check_corner [dict get $corner_views $check_corner]]
set pvt [lindex [dict get $corner_views $check_corner] 0]
set model_pvt [lindex [dict get $corner_views $model_corner] 0]
set model_name [expr {$model_mode eq "func" ? "aligner_$model_pvt" : "aligner_${model_mode}_$model_pvt"}]

source [file join [file dirname [info script]] .. flow setup.tcl]
set views_dir $build_dir/views
set check_dir $views_dir/check
file mkdir $check_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$side eq "block"} {
    read_db $build_dir/6_final.odb
    read_sdc $views_dir/sdc/$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $views_dir/aligner_$pvt.spef
} elseif {$side eq "model"} {
    read_lef $views_dir/aligner.lef
    read_liberty $views_dir/$model_name.lib
    read_verilog $check_dir/wrapper.v
    link_design aligner_wrapper

    set file [open $views_dir/aligner_$mode.sdc]
    set lines [split [read $file] \n]
    close $file
    set file [open $check_dir/aligner_${mode}_undriven.sdc w]
    puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $file
    read_sdc $check_dir/aligner_${mode}_undriven.sdc
    set_propagated_clock [all_clocks]
} else {
    error "SIDE must be block or model, not $side"
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
proc slack_text {value} {
    if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e20} { return - }
    return [format %.4f $value]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set ports_file [expr {[info exists ::env(PORTS_FILE)] ? $::env(PORTS_FILE) : "$check_dir/ports_${side}_${mode}_$check_corner.tsv"}]
set out [open $ports_file w]
puts $out "# port\tdirection\tsetup_ns\thold_ns"
set count 0
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
        set name [get_full_name $port]
        set kind [expr {$name in $clock_ports ? "clock" : $direction}]
        set setup [slack_text [get_property $port slack_max]]
        set hold  [slack_text [get_property $port slack_min]]
        puts $out "$name\t$kind\t$setup\t$hold"
        incr count
    }
}

# Mean register arrival of each clock, which the block's port delays count
# from
if {$side eq "block"} {
    set ::clock_tree_built 1
    foreach clock {core_clk ahb_clk} {
        puts $out "# latency\t$clock\t[format %.4f [mean_clock_arrival $clock]]"
    }
}
close $out
puts "$side in mode $mode at $check_corner: $count ports written to $ports_file"
