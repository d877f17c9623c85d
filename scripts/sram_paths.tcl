# ============================================================================
# sram_paths.tcl : SRAM read, enable and gate-copy paths by pin class
# ============================================================================
# Mode func. DB names the database (by default the routed one). On a
# database before the tree the clocks are ideal and the estimate serves; on
# one after it the clocks are propagated, and SPEF, where given, holds the
# parasitics of the corner (CORNER slow or fast). For setup (slow) the
# script gives the worst slack of the read paths from each SRAM's data
# outputs and into each class of SRAM input pin, and into the enable of
# every clock gate that drives an SRAM clock pin; for hold (fast) the worst
# hold slack of the read registers. It also gives the longest distance from
# an SRAM data output pin to the register that it loads. Writes REPORT and
# fails on a class without a timed path or on missing input.

proc fail {message} {
    puts stderr "sram_paths: $message"
    exit 1
}
set check_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set timing_corners [dict create $check_corner [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
} $check_corner]]
source [file join [file dirname [info script]] .. flow setup.tcl]

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_final.odb"}]
if {![file isfile $database]} { fail "no database at $database" }
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/sram_paths_$check_corner.txt"}]
set tree_built [expr {![string match *3_place* $database] && ![string match *3_1_* $database]}]

read_db $database
set ::clock_tree_built $tree_built
read_sdc $sdc_dir/func.sdc
if {[info exists ::env(SPEF)]} {
    if {![file isfile $::env(SPEF)] || [file size $::env(SPEF)] == 0} { fail "SPEF $::env(SPEF) is missing or empty" }
    read_spef $::env(SPEF)
} else {
    source [file join [file dirname [info script]] .. flow parasitics.tcl]
    if {$tree_built} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
set check [expr {$check_corner eq "slow" ? "max" : "min"}]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc worst_to {pins} {
    set worst ""
    foreach pin $pins {
        set path [lindex [find_timing_paths -path_delay $::check -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $pin] [get_full_name [get_property $path startpoint]]] }
    }
    return $worst
}

set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {![llength $macros]} { fail "no SRAM found" }
set rows {}

# Read paths: from each SRAM's data outputs, through any buffers, to the
# registers that they load
set read_ends {}
set far 0.0
set far_name ""
foreach macro $macros {
    foreach out [get_pins -of_objects $macro -filter "direction == output"] {
        set iterm [$block findITerm [get_full_name $out]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] ok px py
        foreach end [get_fanout -from $out -endpoints_only -flat] {
            if {[get_property $end direction] ne "input"} continue
            set sink [$block findITerm [get_full_name $end]]
            if {$sink eq "NULL" || [[[$sink getInst] getMaster] isBlock]} continue
            lassign [$sink getAvgXY] ok sx sy
            set distance [expr {(abs($sx - $px) + abs($sy - $py)) / double($dbu)}]
            if {$distance > $far} { set far $distance; set far_name "[get_full_name $out] to [get_full_name $end]" }
            lappend read_ends $end
        }
    }
}
set read_ends [lsort -unique $read_ends]
if {$check eq "max"} {
    set worst [worst_to $read_ends]
    if {$worst eq ""} { fail "no timed read path" }
    lappend rows [list "read data into registers" [llength $read_ends] {*}$worst]

    # Input pins of the SRAMs by class
    foreach class {MEN WEN REN ADDR DIN} {
        set pins [get_pins -of_objects $macros -filter "lib_pin_name =~ ?_${class}*"]
        if {![llength $pins]} continue
        set worst [worst_to $pins]
        if {$worst eq ""} { fail "no timed path into the SRAM pins of class $class" }
        lappend rows [list "SRAM $class" [llength $pins] {*}$worst]
    }

    # Enables of the clock gates that drive an SRAM clock pin
    set gate_enables {}
    foreach macro $macros {
        foreach clk [get_pins -of_objects $macro -filter "lib_pin_name =~ ?_CLK"] {
            set iterm [$block findITerm [get_full_name $clk]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            for {set depth 0} {$depth < 16} {incr depth} {
                set driver NULL
                foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
                if {$driver eq "NULL"} break
                set inst [$driver getInst]
                if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
                    lappend gate_enables [get_pins "[$inst getName]/GATE"]
                    break
                }
                set net [[$inst findITerm A] getNet]
            }
        }
    }
    set gate_enables [lsort -unique $gate_enables]
    if {![llength $gate_enables]} { fail "no clock gate behind the SRAM clock pins" }
    set worst [worst_to $gate_enables]
    if {$worst eq ""} { fail "no timed path into the SRAM clock gates' enables" }
    lappend rows [list "SRAM clock gate enables" [llength $gate_enables] {*}$worst]
} else {
    set worst [worst_to $read_ends]
    if {$worst eq ""} { fail "no timed hold path into the read registers" }
    lappend rows [list "read registers, hold" [llength $read_ends] {*}$worst]
}

set out [open $report w]
puts $out "SRAM paths, mode func, $check_corner corner ([expr {$check eq "max" ? "setup" : "hold"}]), [file tail $database][expr {[info exists ::env(SPEF)] ? ", [file tail $::env(SPEF)]" : ", estimated parasitics"}], advance setting [format %.2f $macro_advance] ns"
puts $out [format "%-28s %6s %9s  %s" class pins slack "endpoint (startpoint)"]
foreach row $rows {
    lassign $row name count slack endpoint start
    puts $out [format "%-28s %6d %9.3f  %s (%s)" $name $count $slack $endpoint $start]
}
puts $out [format "longest SRAM output to register: %.1f um, %s" $far $far_name]
close $out
puts [read [set file [open $report]]]
close $file
