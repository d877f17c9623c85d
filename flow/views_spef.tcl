# ============================================================================
# views_spef.tcl : extracted parasitics of the routed block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set views_dir $build_dir/views
file mkdir $views_dir

# The DEF carries the routing without the router's patches, as sign-off
# reads it.
read_def $build_dir/6_final.def

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------
# Ohms per cut of the technology LEF. They are set again because a database
# keeps the lower values that the flow's estimates put in.
set cut_resistance {
    Cont     22.0
    Via1     20.0
    Via2     20.0
    Via3     20.0
    Via4     20.0
    TopVia1   4.0
    TopVia2   2.2
}
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $views_dir/aligner_typ_1p20V_25C.spef

# ----------------------------------------------------------------------------
# Corner files
# ----------------------------------------------------------------------------
# The kit has one set of rules. The slow and fast files scale every
# capacitance by 1.12 and 0.88 through the capacitance unit, the same spread
# as the sign-off's parasitics, and keep the resistance.
set capacitance_scale {
    slow_1p08V_125C 1.12
    fast_1p32V_m40C 0.88
}
set file [open $views_dir/aligner_typ_1p20V_25C.spef]
set nominal [read $file]
close $file
dict for {corner scale} $capacitance_scale {
    if {![regsub {\n\*C_UNIT 1 PF\n} $nominal "\n*C_UNIT $scale PF\n" scaled]} {
        error "no capacitance unit of 1 PF in the extracted SPEF"
    }
    set file [open $views_dir/aligner_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
}
