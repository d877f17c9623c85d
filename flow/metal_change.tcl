# ============================================================================
# metal_change.tcl : revision 2 on the routed base through metal alone
# ============================================================================
# Reads the routed revision 1 database, connects the spare cells that the
# patch names, and routes only the nets whose pins changed. No cell is
# added, removed, moved or resized, fill included. An antenna is mended by
# a spare diode of a nearby cluster or by the router's layer choice.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. tools metal_edits.tcl]

set change_dir $::env(CHANGE_DIR)
set patch_file $::env(PATCH)
set work_dir   $change_dir/change
file mkdir $work_dir
file copy -force $build_dir/2_floorplan_regions.tcl $change_dir

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
source [file join [file dirname [info script]] parasitics.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The route repeats only with the same thread count.
set_thread_count 4

# Global route, as in the routing stage
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------
set touched [dict create]
set lost [dict create]
set patched_cells [dict create]

proc patch_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "patch: no instance $name" }
    return $inst
}

# {pin INST PIN}: the net on that pin; {new NAME}: a net made by the patch
proc patch_net {reference} {
    lassign $reference kind first second
    set block [ord::get_db_block]
    switch $kind {
        pin {
            set net [[[patch_inst $first] findITerm $second] getNet]
            if {$net eq "NULL"} { error "patch: no net on $first/$second" }
            return $net
        }
        new {
            set net [$block findNet $first]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $first] }
            return $net
        }
    }
    error "patch: reference $reference"
}

proc patch_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: no pin $pin on [$inst getName]" }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set ::touched [$old getName] 1
        dict set ::lost [$old getName] 1
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set ::touched [$net getName] 1
    dict set ::patched_cells [$inst getName] 1
}

proc patch_gate {spare output_pin output_net args} {
    set inst [patch_inst $spare]
    foreach {pin reference} $args {
        patch_connect $inst $pin [patch_net $reference]
    }
    patch_connect $inst $output_pin [patch_net [list new $output_net]]
}

proc patch_flop {flop args} {
    set inst [patch_inst $flop]
    foreach {pin reference} $args {
        patch_connect $inst $pin [patch_net $reference]
    }
}

proc patch_rewire {name pin reference} {
    patch_connect [patch_inst $name] $pin [patch_net $reference]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
global_route -start_incremental -allow_congestion
source $patch_file
puts "metal change: [dict size $patched_cells] cells reconnected, [dict size $touched] nets touched"

proc unroute {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# A net that only gains a pin keeps its wires and gets a branch, so that
# its upper layers stay as they are. New nets and nets that lost a pin are
# routed afresh, on Metal2 and Metal3.
set change_layers Metal2-Metal3
set rerouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[dict exists $lost $name] || [string match eco_* $name]} { lappend rerouted $name }
}
unroute $rerouted
metal_keep_layers [dict keys $touched] $change_layers
global_route -end_incremental -allow_congestion
metal_route $work_dir/route_drc.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# A net over the ratio gets the nearest free spare diode, and is routed
# again.
proc free_diodes {} {
    set diodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_*_antenna_* [$inst getName]]} continue
        if {[[$inst findITerm A] getNet] ne "NULL"} continue
        lappend diodes $inst
    }
    return $diodes
}

proc antenna_nets {report} {
    set nets {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*Net:\s*(\S+)} $line -> name]} { lappend nets $name }
    }
    close $file
    lsort -unique $nets
}

set diodes_used {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set report $work_dir/antenna_$pass.rpt
    set count [check_antennas -report_file $report]
    puts "metal change antenna pass $pass: $count nets over the ratio"
    if {$count == 0} break
    set nets [antenna_nets $report]
    if {![llength $nets]} { error "antenna report $report names no net" }
    global_route -start_incremental -allow_congestion
    foreach name $nets {
        set net [$block findNet $name]
        lassign [[$net getBBox] getBox] x0 y0 x1 y1
        set best ""
        foreach diode [free_diodes] {
            lassign [$diode getLocation] x y
            set distance [expr {hypot($x - ($x0 + $x1) / 2.0, $y - ($y0 + $y1) / 2.0)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $diode
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "no free spare diode for net $name" }
        patch_connect $best A $net
        lappend diodes_used [$best getName]
        puts "metal change antenna: [$best getName] on $name"
    }
    unroute $nets
    global_route -end_incremental -allow_congestion
    metal_route $work_dir/route_antenna_$pass.rpt
}
if {[check_antennas -report_file $work_dir/antenna_final.rpt] != 0} {
    error "antenna violations left after the metal change"
}

# ----------------------------------------------------------------------------
# Slew of the changed nets
# ----------------------------------------------------------------------------
# A long branch on a weak driver breaks the slew limit, which only a spare
# buffer could mend, so the stage stops there.
extract_parasitics -for_timing {*}$extract_args
report_check_types -max_slew -violators > $work_dir/slew.rpt
set slew_over 0
set file [open $work_dir/slew.rpt]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*\S+\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s*\(VIOLATED\)} $line]} { incr slew_over }
}
close $file
puts "metal change: $slew_over pins over the slew limit"
if {$slew_over} { error "$slew_over pins over the slew limit, see $work_dir/slew.rpt" }

# ----------------------------------------------------------------------------
# Base layers kept
# ----------------------------------------------------------------------------
set now_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { error "cell $name was added" }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $start_cells $name]} { error "cell $name changed from [dict get $start_cells $name] to $now" }
    incr now_count
}
if {$now_count != [dict size $start_cells]} { error "cells removed: [dict size $start_cells] before, $now_count after" }

foreach name [dict keys $patched_cells] {
    [$block findInst $name] setDoNotTouch 1
}

set names [open $work_dir/touched_nets.txt w]
puts $names [join [lsort [dict keys $touched]] \n]
close $names

set summary [open $change_dir/6_change_summary.txt w]
puts $summary "cells reconnected [dict size $patched_cells]"
puts $summary "nets touched      [dict size $touched]"
puts $summary "nets routed anew  [llength $rerouted]"
puts $summary "diodes joined     [llength $diodes_used]"
puts $summary "cells             $now_count, none added, removed, moved or resized"
close $summary

# The DEF is written before any extraction, which drops the router's
# patches.
write_db      $change_dir/6_final.odb
write_def     $change_dir/6_final.def
write_verilog $change_dir/6_final.v
write_verilog -include_pwr_gnd $change_dir/6_final_power.v
