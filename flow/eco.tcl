# ============================================================================
# eco.tcl : B-stepping hold and slew ECO on the routed database
# ============================================================================

set timing_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_timing.tcl]
source [file join [file dirname [info script]] eco_route_buffers.tcl]
source [file join [file dirname [info script]] .. tools eco_edits.tcl]

set eco_dir  $::env(ECO_DIR)
set work_dir $eco_dir/eco
file mkdir $work_dir
file copy -force $build_dir/2_floorplan_regions.tcl $eco_dir

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
set ::stepping B
read_sdc $sdc_dir/func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Mission mode and scan shift hold scan_en and test_mode at opposite values,
# so both are left free and one repair covers both modes.
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The margins cover the difference between this extraction and sign-off's
# (2% more wire capacitance here, setup within 0.08 ns).
set eco_rounds     [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set hold_margin    0.025
set setup_margin   0.05
set slew_margin    10
set slew_aim       0.675
set slew_limit     [expr {$slew_aim / (1.0 - $slew_margin / 100.0)}]
set detour_ratio   1.5
set repeater_step  700
set repeater_cell  sg13g2_buf_8
set moved_limit    0.02
set antenna_rounds 3
set fill_masters   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The route repeats only with the same thread count.
set_thread_count 4

# Global route, as in the routing stage
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# ----------------------------------------------------------------------------
# Frozen cells and nets
# ----------------------------------------------------------------------------
# Every clock net and every cell with a pin on one (tree buffers, clock
# gates, registers and SRAMs) stays as it is.
set frozen_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
        dict set frozen_cells [[$iterm getInst] getName] 1
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 1
        dict set frozen_cells [$inst getName] 1
    }
}
eco_keep_logic

# ----------------------------------------------------------------------------
# Cell states
# ----------------------------------------------------------------------------
proc is_fill {inst} {
    expr {[[$inst getMaster] getName] in $::fill_masters}
}

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Names of the cells added, resized and moved since a state
proc cell_changes {state} {
    set changes [dict create added {} resized {} moved {}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} continue
        set name [$inst getName]
        if {![dict exists $state $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $state $name] master x y orient
        if {[[$inst getMaster] getName] ne $master} {
            dict lappend changes resized $name
        }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            dict lappend changes moved $name
        }
    }
    return $changes
}

set start_state [cell_state]

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------
# Fill cells are taken out before the repairs, which otherwise find no room
# and leave new cells for legalization to carry far off. Those whose sites
# are still free afterwards come back under their own names, and new ones
# fill the rest.
proc take_fills {} {
    set fills {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    return $fills
}

proc put_fills {fills} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    dict for {y spans} $rows {
        dict set rows $y [lsort -integer -index 0 $spans]
    }

    set restored 0
    foreach fill $fills {
        lassign $fill name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        if {[dict exists $rows $y]} {
            set spans [dict get $rows $y]
            set index [lsearch -sorted -integer -index 0 -bisect $spans [expr {$right - 1}]]
            if {$index >= 0 && [lindex $spans $index 1] > $x} continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    filler_placement -prefix ECO_FILL_ $::fill_masters
    global_connect
    puts "eco fill: $restored of [llength $fills] fill cells kept"
}

# ----------------------------------------------------------------------------
# Placement and routing of changed cells
# ----------------------------------------------------------------------------
# Placed cells of the A database are locked while the repairs run, since
# buffering otherwise shifts neighbours, clock buffers among them. Cells
# that the ECO added stay free to be sized.
proc lock_cells {{free {}}} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Unchanged cells stay locked, so that legalization moves only new and
# resized ones.
proc legalize_changes {state} {
    set changes [cell_changes $state]
    set free [dict create]
    foreach name [concat [dict get $changes added] [dict get $changes resized]] {
        dict set free $name 1
    }
    set locked [lock_cells $free]
    detailed_placement
    unlock_cells $locked
}

# Nets whose pins were added or moved lose their wires, so that the router
# takes them up again.
proc unroute_changes {state} {
    set block [ord::get_db_block]
    set changes [cell_changes $state]
    set nets [dict create]
    dict for {kind names} $changes {
        foreach name $names {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$net getSigType] eq "CLOCK"} {
                    error "the ECO $kind $name on clock net [$net getName]"
                }
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict size $nets]
}

proc route_changes {state label} {
    set nets [unroute_changes $state]
    global_route -end_incremental
    detailed_route -output_drc $::work_dir/${label}_drc.rpt -verbose 1
    puts "eco $label: $nets nets routed again"
}

proc write_outputs {} {
    write_db      $::eco_dir/6_final.odb
    write_def     $::eco_dir/6_final.def
    write_verilog $::eco_dir/6_final.v
    write_verilog -include_pwr_gnd $::eco_dir/6_final_power.v
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc measure {label} {
    set figures [dict create]
    set line "eco $label:"
    foreach corner [dict keys $::timing_corners] {
        set report $::work_dir/${label}_slew_$corner.rpt
        report_check_types -max_slew -violators -corner $corner -digits 4 -no_line_splits > $report
        set_max_transition $::slew_aim [current_design]
        report_check_types -max_slew -violators -corner $corner -digits 4 -no_line_splits > $report.aim
        set_max_transition $::slew_limit [current_design]
        set hold_ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0]
        set worst_hold  [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
        set worst_setup [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0]
        dict set figures $corner slew  [dict size [slew_misses $report]]
        dict set figures $corner slew_aim [dict size [slew_misses $report.aim]]
        dict set figures $corner near_hold [llength [find_timing_paths -path_delay min -corner $corner \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::hold_margin]]
        dict set figures $corner hold  [llength $hold_ends]
        dict set figures $corner worst_hold  [get_property $worst_hold slack]
        dict set figures $corner worst_setup [get_property $worst_setup slack]
        append line [format " %s slew %d (over aim %d) hold %d (worst %.3f) setup %.3f;" $corner \
            [dict get $figures $corner slew] [dict get $figures $corner slew_aim] [dict get $figures $corner hold] \
            [dict get $figures $corner worst_hold] [dict get $figures $corner worst_setup]]
    }
    puts $line
    set log [open $::work_dir/rounds.txt a]
    puts $log $line
    close $log
    return $figures
}

proc limits_met {figures} {
    dict for {corner values} $figures {
        if {[dict get $values slew] || [dict get $values hold] || [dict get $values worst_setup] < 0} { return 0 }
    }
    return 1
}

# The rounds go on to the aims, which leave room for the difference between
# this extraction and sign-off's: slew under 0.675 ns and hold slack over
# 25 ps.
proc aims_met {figures} {
    dict for {corner values} $figures {
        if {[dict get $values slew_aim] || [dict get $values near_hold] || [dict get $values worst_setup] < 0} { return 0 }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# The database is written before each extraction, which drops the router's
# patches.
file delete $work_dir/rounds.txt
write_outputs
# A round that meets the limits but brings no pin under the aim ends the
# rounds, since the next one can undo what this one gained (two pins over
# the limit after a third round on layout L14).
proc over_aim {figures} {
    set count 0
    dict for {corner values} $figures { incr count [dict get $values slew_aim] }
    return $count
}

set round 0
set last_over_aim -1
while 1 {
    extract_as_signoff $work_dir/round$round
    set figures [measure round$round]
    if {[aims_met $figures] || $round == $eco_rounds} break
    if {[limits_met $figures] && $last_over_aim >= 0 && [over_aim $figures] >= $last_over_aim} break
    set last_over_aim [over_aim $figures]
    incr round

    set state [cell_state]
    global_route -start_incremental -allow_congestion
    set added [dict create]
    foreach name [dict get [cell_changes $start_state] added] {
        dict set added $name 1
    }
    set fills [take_fills]
    set locked [lock_cells $added]
    buffer_detours $detour_ratio $repeater_step $repeater_cell $slew_aim
    repair_design -slew_margin $slew_margin
    eco_repair_hold $hold_margin
    if {[dict get $figures slow worst_setup] < $setup_margin} {
        eco_repair_setup $setup_margin
    }
    unlock_cells $locked
    legalize_changes $state
    put_fills $fills
    route_changes $state round$round

    # Antennas
    for {set pass 1} {$pass <= $antenna_rounds} {incr pass} {
        if {[check_antennas -report_file $work_dir/round${round}_antenna.rpt] == 0} break
        set state [cell_state]
        global_route -start_incremental -allow_congestion
        set fills [take_fills]
        set locked [lock_cells]
        repair_antennas sg13g2_antennanp -ratio_margin 30
        unlock_cells $locked
        legalize_changes $state
        put_fills $fills
        route_changes $state round${round}_antenna$pass
    }

    write_outputs
}

# ----------------------------------------------------------------------------
# Frozen cells kept
# ----------------------------------------------------------------------------
foreach name [dict keys $frozen_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "frozen cell $name is gone" }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $start_state $name]} {
        error "frozen cell $name changed from [dict get $start_state $name] to $now"
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set changes     [cell_changes $start_state]
set start_count [dict size $start_state]
set moved_share [expr {double([llength [dict get $changes moved]]) / $start_count}]
set hold_cells 0
set hold_area  0.0
foreach name [dict get $changes added] {
    if {![string match hold* $name]} continue
    set master [[$block findInst $name] getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr hold_cells
}

set summary [open $eco_dir/6_eco_summary.txt w]
foreach channel [list stdout $summary] {
    puts $channel [format "rounds               %d, limits %s, aims %s" $round \
        [expr {[limits_met $figures] ? "met" : "not met"}] [expr {[aims_met $figures] ? "met" : "not met"}]]
    puts $channel [format "cells at the start   %d" $start_count]
    puts $channel [format "cells added          %d" [llength [dict get $changes added]]]
    puts $channel [format "hold buffers added   %d, %.1f um2" $hold_cells $hold_area]
    puts $channel [format "cells resized        %d" [llength [dict get $changes resized]]]
    puts $channel [format "cells moved          %d, %.2f%% of the start (limit %.0f%%)" \
        [llength [dict get $changes moved]] [expr {100 * $moved_share}] [expr {100 * $moved_limit}]]
    dict for {corner values} $figures {
        puts $channel [format "%-5s slew over limit %d, over aim %d, hold failing %d, worst hold %.3f ns, worst setup %.3f ns" \
            $corner [dict get $values slew] [dict get $values slew_aim] [dict get $values hold] \
            [dict get $values worst_hold] [dict get $values worst_setup]]
    }
}
close $summary
