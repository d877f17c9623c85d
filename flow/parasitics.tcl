# ============================================================================
# parasitics.tcl : wire and via values for estimates and extraction
# ============================================================================

source [file join [file dirname [info script]] .. tools estimates.tcl]

set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extract_args     [list -ext_model_file $extraction_rules]

# ----------------------------------------------------------------------------
# Layer values
# ----------------------------------------------------------------------------
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------
# The layer values above cut the via resistance of the technology LEF
# tenfold (Via1 2 instead of 20 ohms), and the database keeps what was set
# last. Sign-off extracts with the LEF's values, so they are put back.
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
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# ----------------------------------------------------------------------------
# Estimates from the extraction rules
# ----------------------------------------------------------------------------
estimates_from_rules $extraction_rules
