# ============================================================================
# views_timing.tcl : Liberty timing model of one mode and corner
# ============================================================================
# One corner a session (CORNER slow, typ or fast, MODE func or shift). With
# several corners loaded, every model gets the slow corner's clock-to-output
# delays. The SDC is the block's own without set_driving_cell, since the
# model would count the input driving cell into every arc, the clock port's
# too.

set view_corner $::env(CORNER)
set view_mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$view_mode ni {func shift}} { error "MODE must be func or shift, not $view_mode" }
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set timing_corners [dict create $view_corner [dict get $corner_views $view_corner]]
set pvt [lindex [dict get $corner_views $view_corner] 0]

source [file join [file dirname [info script]] setup.tcl]

set views_dir $build_dir/views
set view_sdc_dir $views_dir/sdc

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $view_sdc_dir/$view_mode.sdc
read_spef $views_dir/aligner_$pvt.spef

# The functional models keep their names of release 1.1, so only the shift
# models name their mode.
set model_name [expr {$view_mode eq "func" ? "aligner_$pvt" : "aligner_${view_mode}_$pvt"}]
set model $views_dir/$model_name.lib
write_timing_model -corner $view_corner -library_name $model_name -cell_name aligner $model

# ----------------------------------------------------------------------------
# Derates on the clock-to-output arcs
# ----------------------------------------------------------------------------
# The model writer applies the SDC's derates to the input checks but leaves
# them out of the clock-to-output arcs, which came out 5% short of the
# block's own timing (0.25 ns on smp_ready at the slow corner). With one
# derate on every cell and net, the late arc of the block is the written
# delay times the late derate, and likewise for the early arc, which the
# model marks with an sdf_cond.
set file [open $view_sdc_dir/aligner.sdc]
set sdc_text [read $file]
close $file
set derates [dict create]
foreach {line side factor} [regexp -all -inline -line {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)[^\[]*$} $sdc_text] {
    dict lappend derates $side $factor
}
if {[regexp -line {^\s*set_timing_derate.*\[} $sdc_text]} {
    error "a derate on named objects can't be carried into the clock-to-output arcs"
}
foreach side {early late} {
    if {![dict exists $derates $side] || [llength [lsort -unique -real [dict get $derates $side]]] != 1} {
        error "the SDC must give one $side derate for cells and nets alike"
    }
    set derate($side) [lindex [dict get $derates $side] 0]
}

proc scale_values {line factor} {
    if {![regexp {^([^"]*")([^"]*)(".*)$} $line -> head numbers tail]} { return $line }
    set scaled [lmap number [split $numbers ,] { format %.5f [expr {$number * $factor}] }]
    return "$head[join $scaled ,]$tail"
}

set file [open $model]
set lines [split [read $file] \n]
close $file
set timing_group {^\s*timing\s*\(\s*\)\s*\{}
set out {}
set depth 0
set arcs 0
foreach line $lines {
    if {!$depth && ![regexp $timing_group $line]} {
        lappend out $line
        continue
    }
    if {!$depth} { set group {} }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth} continue

    set text [join $group \n]
    if {[regexp {timing_type\s*:\s*(rising|falling)_edge\s*;} $text]} {
        set factor [expr {[regexp {sdf_cond\s*:} $text] ? $derate(early) : $derate(late)}]
        set in_delay 0
        set group [lmap entry $group {
            if {[regexp {^\s*cell_(rise|fall)\s*\(} $entry]} { set in_delay 1 }
            if {$in_delay} { set entry [scale_values $entry $factor] }
            if {$in_delay && [string match *\}* $entry]} { set in_delay 0 }
            set entry
        }]
        incr arcs
    }
    lappend out {*}$group
}
if {!$arcs} { error "no clock-to-output arc in $model" }
set out [linsert $out 1 "/* Mode $view_mode. Clock-to-output arcs scaled by the derates of the SDC, late $derate(late) and early $derate(early). */"]
set file [open $model w]
puts -nonewline $file [join $out \n]
close $file
puts "$model: $arcs clock-to-output arcs scaled by $derate(late) late and $derate(early) early"
