# ============================================================================
# eco_timing.tcl : sign-off extraction and slew misses for the ECO
# ============================================================================
# Sign-off extracts once with the kit's rules and the LEF's cut resistances,
# then scales the capacitance for each corner. The ECO decides on the same
# numbers, since the flow's own extraction reads long nets up to 0.9 ns
# below sign-off's slew.

set signoff_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Cut resistances in ohms
set signoff_cuts {
    Cont     22.0
    Via1     20.0
    Via2     20.0
    Via3     20.0
    Via4     20.0
    TopVia1  4.0
    TopVia2  2.2
}

# Capacitance scale by corner
set corner_capacitance {
    slow  1.12
    typ   1.00
    fast  0.88
}

proc extract_as_signoff {folder} {
    file mkdir $folder
    dict for {layer ohms} $::signoff_cuts {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::signoff_rules
    write_spef $folder/extracted.spef

    set file [open $folder/extracted.spef]
    set text [read $file]
    close $file
    if {![regexp -indices -line {^\*C_UNIT\s+1\s+PF$} $text unit_line]} {
        error "extraction wrote no *C_UNIT 1 PF line to $folder/extracted.spef"
    }
    foreach corner [dict keys $::timing_corners] {
        if {![dict exists $::corner_capacitance $corner]} {
            error "no capacitance scale for corner $corner"
        }
        set scaled $folder/$corner.spef
        set file [open $scaled w]
        puts -nonewline $file [string replace $text {*}$unit_line "*C_UNIT [dict get $::corner_capacitance $corner] PF"]
        close $file
        read_spef -corner $corner $scaled
    }
}

# Pins over their slew limit in a report of report_check_types -max_slew
# -violators. A line of any other form stops the script.
proc slew_misses {report} {
    set pins [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew]} {
            dict set pins $pin $slew
        } elseif {![regexp {^(\s*|max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
            close $file
            error "unread line in $report: $line"
        }
    }
    close $file
    return $pins
}
