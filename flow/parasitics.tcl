# ============================================================================
# parasitics.tcl : wire and via values for estimates and extraction
# ============================================================================

# ----------------------------------------------------------------------------
# Layer and via values of the estimates
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] rc.tcl]

# ----------------------------------------------------------------------------
# Via resistance of the database
# ----------------------------------------------------------------------------
# Extraction reads the cut resistance from the database, which values set
# for one corner do not change. Sign-off extracts with the technology LEF's
# values, so they are put there.
proc lef_cut_resistance {lef} {
    set values [dict create]
    set layer ""
    set cut 0
    set file [open $lef]
    foreach line [split [read $file] \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} { set cut 0 }
        if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} { set cut 0 }
        if {[regexp {^\s*TYPE\s+CUT} $line]} { set cut 1 }
        if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} { dict set values $layer $ohms }
    }
    close $file
    return $values
}

dict for {layer ohms} [lef_cut_resistance [kit_view lef sg13g2_tech.lef]] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Extraction rules of the first corner
# ----------------------------------------------------------------------------
# Sign-off extracts with the kit's rules and scales the capacitance by
# corner (1.12 slow, 0.88 fast). A session with both corners extracts once,
# at the slow scale, which reads fast-corner hold a little pessimistic.
proc scaled_rules {rules scale target} {
    set table ""
    set source [open $rules]
    set copy [open $target w]
    foreach line [split [read $source] \n] {
        set words [regexp -inline -all {\S+} $line]
        if {[lindex $words 0] eq "Metal"} { set table [lindex $words 2] }
        if {$table ni {"" RESOVER} && [llength $words] == 4 && [regexp {^[0-9.]} [lindex $words 0]]} {
            lset words 1 [format %g [expr {[lindex $words 1] * $scale}]]
            lset words 2 [format %g [expr {[lindex $words 2] * $scale}]]
            set line [join $words " "]
        }
        puts $copy $line
    }
    close $source
    close $copy
}

set extraction_corner [expr {[info exists ::timing_corners] ? [lindex [dict keys $::timing_corners] 0] : "slow"}]
set extraction_scale  [dict get $rc_capacitance_scale $extraction_corner]
set extraction_rules  [file normalize $build_dir/extraction_$extraction_corner.rules]
scaled_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
    $extraction_scale $extraction_rules
set extract_args [list -ext_model_file $extraction_rules]
