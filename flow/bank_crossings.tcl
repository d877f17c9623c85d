# ============================================================================
# bank_crossings.tcl : keep nets from crossing bank rows outside the spine
# ============================================================================
# A net whose pins lie in two channels on the same side of the spine must
# cross a row of record banks, where no buffer can stand and the router
# detours (3.8 mm and 1.9 ns of slew on layout L9). The cells of such a net
# outside its main channel move to the spine's edge at their height, where
# the net can turn into the spine and be buffered there. Detailed placement
# legalizes them.

source $build_dir/2_floorplan_regions.tcl
lassign $region(spine_north) spine_left rows_north_bottom spine_right rows_north_top
lassign $region(spine_south) - rows_south_bottom - rows_south_top
set edge_inset 10.0

proc channel_of {y} {
    if {$y >= $::rows_north_top} { return 0 }
    if {$y >= $::rows_south_top} { return 1 }
    return 2
}

proc movable {inst} {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} { return 0 }
    expr {[$inst getPlacementStatus] eq "PLACED"}
}

# Pins of a net as {x y inst}, inst empty for a port
proc net_pins {net} {
    set dbu [[ord::get_db_block] getDefUnits]
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend pins [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] ""] }
    }
    return $pins
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
for {set round 0} {$round < 4} {incr round} {
    set moved 0
    set stuck 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pins [net_pins $net]
        if {[llength $pins] < 2 || [llength $pins] > 64} continue
        set west 0
        set east 0
        set by_channel [dict create]
        foreach pin $pins {
            lassign $pin x y inst
            if {$x < $spine_left} { incr west } elseif {$x > $spine_right} { incr east }
            dict lappend by_channel [channel_of $y] $pin
        }
        if {$west + $east < [llength $pins] || ($west && $east) || [dict size $by_channel] < 2} continue

        # The channel that holds a fixed pin stays, else the one with the
        # most pins, and the cells of the others move.
        set home ""
        set anchored {}
        dict for {channel members} $by_channel {
            foreach pin $members {
                set inst [lindex $pin 2]
                if {$inst eq "" || ![movable $inst]} { lappend anchored $channel; break }
            }
            if {$home eq "" || [llength $members] > [llength [dict get $by_channel $home]]} { set home $channel }
        }
        if {[llength $anchored] > 1} {
            incr stuck
            continue
        }
        if {[llength $anchored]} { set home [lindex $anchored 0] }
        set targets {}
        dict for {channel members} $by_channel {
            if {$channel != $home} { foreach pin $members { lappend targets [lindex $pin 2] } }
        }
        foreach inst $targets {
            lassign [$inst getLocation] x y
            set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
            set new_x [expr {$west ? $spine_left + $edge_inset : $spine_right - $edge_inset - $width}]
            $inst setLocation [expr {int(round($new_x * $dbu))}] $y
            incr moved
        }
    }
    puts "bank crossings, round $round: $moved cells moved to the spine, $stuck nets held by fixed pins"
    if {!$moved} break
}
