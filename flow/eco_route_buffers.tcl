# ============================================================================
# eco_route_buffers.tcl : repeaters along the routed path of detoured nets
# ============================================================================
# Nets that cross a macro band have no vertical layer over the macros, so
# the router leads them round through the spine, up to six times their
# pin box. Buffering by the pin box then puts repeaters where the wire
# never goes. These repeaters are placed on the route itself instead, at
# even steps of its length and off the macros.

# Route of a net as a graph of points in database units
proc route_graph {net} {
    set edges [dict create]
    set pins  [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set previous [list [$point getX] [$point getY]]
        set iterm [$path cget -iterm]
        if {$iterm ne "NULL"} { dict set pins [$iterm getId] $previous }
        while {[$iterator getNextShape $shape]} {
            set point [$shape cget -point]
            set current [list [$point getX] [$point getY]]
            set iterm [$shape cget -iterm]
            if {$iterm ne "NULL"} { dict set pins [$iterm getId] $current }
            if {$current ne $previous} {
                set length [expr {abs([lindex $current 0] - [lindex $previous 0]) + abs([lindex $current 1] - [lindex $previous 1])}]
                dict lappend edges $previous [list $current $length]
                dict lappend edges $current [list $previous $length]
            }
            set previous $current
        }
    }
    return [list $edges $pins]
}

# Point of the graph nearest to a pin that the wire does not name
proc nearest_point {edges iterm} {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance {}
    foreach point [dict keys $edges] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# Distance and parent of every point, from the driver
proc route_tree {edges root} {
    set distance [dict create $root 0]
    set parent   [dict create $root {}]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue point]
        foreach edge [dict get $edges $point] {
            lassign $edge next length
            set through [expr {[dict get $distance $point] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                dict set distance $next $through
                dict set parent $next $point
                lappend queue $next
            }
        }
    }
    list $distance $parent
}

proc path_to {parent point} {
    set points {}
    while {$point ne {}} {
        set points [linsert $points 0 $point]
        set point [dict get $parent $point]
    }
    return $points
}

proc inside_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 1 }
    }
    return 0
}

# Point at a given distance along a path, and the path point after it
proc point_along {points distance} {
    set walked 0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points $index-1] x0 y0
        lassign [lindex $points $index] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$walked + $length >= $distance} {
            set share [expr {$length ? double($distance - $walked) / $length : 0.0}]
            return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}] $index]
        }
        set walked [expr {$walked + $length}]
    }
    lassign [lindex $points end] x y
    list $x $y [expr {[llength $points] - 1}]
}

# The nearest point to the wanted distance that lies off every macro
proc free_point_along {points distance length step} {
    for {set offset 0} {$offset < $length} {set offset [expr {$offset + $step}]} {
        foreach sign {1 -1} {
            set along [expr {$distance + $sign * $offset}]
            if {$along <= 0 || $along >= $length} continue
            set found [point_along $points $along]
            if {![inside_macro {*}[lrange $found 0 1]]} { return $found }
        }
    }
    return {}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Puts repeaters on one net every step_um of its route to the farthest load.
# Returns the number of repeaters.
proc buffer_along_route {net step_um buffer_cell} {
    set dbu [[ord::get_db_block] getDefUnits]
    set graph [route_graph $net]
    if {$graph eq {}} { return 0 }
    lassign $graph edges pins
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        set point [expr {[dict exists $pins [$iterm getId]] ? [dict get $pins [$iterm getId]] : [nearest_point $edges $iterm]}]
        if {[$iterm isOutputSignal]} {
            set driver $point
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list $iterm $point]
        }
    }
    if {$driver eq {} || ![llength $loads] || [llength [$net getBTerms]]} { return 0 }
    lassign [route_tree $edges $driver] distance parent

    # Path to the farthest load
    set far {}
    foreach load $loads {
        set point [lindex $load 1]
        if {$far eq {} || [dict get $distance $point] > [dict get $distance [lindex $far 1]]} { set far $load }
    }
    set points [path_to $parent [lindex $far 1]]
    set length [dict get $distance [lindex $far 1]]
    set count [expr {int(ceil(double($length) / ($step_um * $dbu))) - 1}]
    if {$count < 1} { return 0 }

    # Loads behind each path point
    set behind [dict create]
    foreach load $loads {
        foreach point [path_to $parent [lindex $load 1]] {
            dict lappend behind $point [lindex $load 0]
        }
    }

    # From the farthest repeater back to the driver
    set captured {}
    set next_input {}
    set added 0
    for {set number $count} {$number >= 1} {incr number -1} {
        set cut [free_point_along $points [expr {$number * $length / ($count + 1)}] $length [expr {10 * $dbu}]]
        if {$cut eq {}} continue
        lassign $cut x y index
        set driven {}
        foreach iterm [dict get $behind [lindex $points $index]] {
            if {$iterm ni $captured} { lappend driven $iterm }
        }
        set load_pins [lmap iterm $driven { get_pins [pin_name $iterm] }]
        if {$next_input ne {}} { lappend load_pins $next_input }
        if {![llength $load_pins]} continue

        # A frozen register or clock gate takes the repeater at its data
        # input, which leaves the cell itself as it is.
        set frozen [lmap iterm $driven { expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]} }]
        foreach inst $frozen { $inst setDoNotTouch 0 }
        set repeater [insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_route -net_name eco_route]
        foreach inst $frozen { $inst setDoNotTouch 1 }
        lappend captured {*}$driven
        set next_input [get_pins [get_full_name $repeater]/A]
        incr added
    }
    return $added
}

# Nets whose route is longer than ratio times their pin box and whose
# slowest load pin is over the slew aim, buffered every step_um
proc buffer_detours {ratio step_um buffer_cell slew_aim} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set ::macro_boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set detoured {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        set length [[$net getWire] getLength]
        if {$length < $step_um * $dbu} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 2} continue
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$length < $ratio * $span} continue
        set slew 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [expr {max($slew, [get_property [get_pins [pin_name $iterm]] slew_max])}]
        }
        if {$slew > $slew_aim} { lappend detoured $net }
    }

    set repeaters 0
    foreach net $detoured {
        incr repeaters [buffer_along_route $net $step_um $buffer_cell]
    }
    puts "eco route repeaters: $repeaters on [llength $detoured] detoured nets over $slew_aim ns"
}
