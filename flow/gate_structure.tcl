# ============================================================================
# gate_structure.tcl : the clock structure behind each clock gate
# ============================================================================
# Sourced by flow/cts.tcl ahead of the tree builder where tree_method is
# "gate" (the 130 MHz grade and the A0 tree trial). The structure behind
# each clock gate is chosen from the netlist and the placement alone
# (Block Specification, section 6.2); the workload plays no part in it.
#
#   - The gates of the RTL and the SRAM clock gates move to the centre of
#     the clock pins that they drive, and the builder builds their trees
#     (gate_tree_nets_late), after the others, since the MAC cells' gates
#     drive the accumulators' gates.
#   - The gates that synthesis made on register enables are taken in groups
#     that share the enable net and the clock net. Synthesis gave each 3 to
#     8 bits of an enable a gate of its own, so a 48-bit register has six
#     gates with the same inputs, each a clock pin of the tree above that
#     switches every cycle.
#   - A group's registers that one gate can drive itself (at most 8, with a
#     load of at most gate_direct_load) get one gate at their centre.
#   - Otherwise the registers are split at the median of the longer side of
#     their bounding box into sets of at most 8 (the library's fanout limit)
#     that span at most gate_leaf_span, each set with a buffer at its
#     centre, the smallest of gate_buffers that carries its load. The
#     buffers are split the same way into sets that one gate can drive
#     (at most 8, load at most gate_drive_load), and each set gets one of
#     the group's gates at its centre; the group's other gates are removed.
#     Every register then sits one buffer behind a gate, as in the
#     structure of a single gate, so the latency behind the gates stays
#     even.
#   - A group with more such sets than gates keeps its gates: each drives
#     its own registers directly, through one buffer at their centre, or,
#     where no buffer of gate_buffers carries the load (registers spread
#     over some 300 um), through a tree of the builder (gate_tree_nets,
#     built first).
#
# The loads keep the clock-pin slew within about 0.2 ns at the slow corner
# (about 0.13 ns at typical, against the 150 ps limit): the slow tables
# give 0.163 ns for the gate's cell at 23.4 fF, 0.161 ns for sg13g2_buf_2
# at 46.8 fF and 0.165 ns for sg13g2_buf_4 at 93.6 fF.

set gate_direct_load       0.025
# Load that a gate drives where its loads are buffers (their inputs are no
# register clock pins): slew about 0.3 ns at the slow corner (0.259 ns at
# 39 fF), which the buffers sharpen again
set gate_drive_load        0.045
set gate_buffers           {sg13g2_buf_2 0.045 sg13g2_buf_4 0.100}
# Largest span (half perimeter, um) of a set of registers under one buffer
# behind a merged gate
set gate_leaf_span         120
# Wire capacitance of the clock estimate (flow/rc.tcl) in pF per um, and
# the Steiner length of a small net against its bounding box
set gate_wire_cap          0.1923e-3
set gate_steiner_factor    1.2

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
# Nets for the builder, in the order that it must build them (flow/cts.tcl)
set gate_tree_nets {}
set gate_tree_nets_late {}
set structure [dict create "gates before" 0 "gates after" 0 "merged groups" 0 \
    "gates removed" 0 direct 0 "single buffer" 0 "builder, spread" 0 "builder, RTL and SRAM" 0]
foreach {cell limit} $gate_buffers { dict set structure $cell 0 }

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc structure_pin_cap {master pin} {
    set pins [get_lib_pins -quiet "*/$master/$pin"]
    if {![llength $pins]} { error "no Liberty pin $master/$pin" }
    return [get_property [lindex $pins 0] capacitance]
}

# A point is {x y cap iterm} in database units and pF.
proc structure_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [$box xCenter] [$box yCenter] \
        [structure_pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] $iterm
}

proc structure_centre {points} {
    set sx 0.0; set sy 0.0
    foreach p $points { set sx [expr {$sx + [lindex $p 0]}]; set sy [expr {$sy + [lindex $p 1]}] }
    list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]
}

# Load of a set of points driven from their centre: their pins and the
# wire of their bounding box
proc structure_load {points} {
    lassign [structure_centre $points] x1 y1
    set x2 $x1; set y2 $y1; set pins 0.0
    foreach p $points {
        lassign $p px py cap
        set x1 [expr {min($x1, $px)}]; set x2 [expr {max($x2, $px)}]
        set y1 [expr {min($y1, $py)}]; set y2 [expr {max($y2, $py)}]
        set pins [expr {$pins + $cap}]
    }
    expr {$pins + $::gate_wire_cap * $::gate_steiner_factor * ($x2 - $x1 + $y2 - $y1) / double($::dbu)}
}

proc structure_span {points} {
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

# Splits a set of points at the median of the longer side of its bounding
# box until each part has at most 8 points, spans at most span_limit um and
# has a load of at most load_limit.
proc structure_split {points span_limit load_limit} {
    if {[llength $points] == 1 || ([llength $points] <= 8 && [structure_span $points] <= $span_limit
            && [structure_load $points] <= $load_limit)} {
        return [list $points]
    }
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [structure_split [lrange $sorted 0 [expr {$half - 1}]] $span_limit $load_limit] \
           [structure_split [lrange $sorted $half end] $span_limit $load_limit]
}

# The smallest buffer of gate_buffers that carries a load, or ""
proc structure_cell {load} {
    foreach {cell limit} $::gate_buffers {
        if {$load <= $limit} { return $cell }
    }
    return ""
}

# Moves the pins of a set of points onto a net
proc structure_connect {points net} {
    foreach p $points {
        set iterm [lindex $p 3]
        $iterm disconnect
        $iterm connect $net
    }
}

# A buffer at the centre of a set of points that drives their pins; returns
# the buffer's input as a point, not yet connected
proc structure_buffer {base points cell} {
    set block [ord::get_db_block]
    lassign [structure_centre $points] x y
    set number 0
    while {[$block findInst ${base}_gbuf_$number] ne "NULL"} { incr number }
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create $block $master ${base}_gbuf_$number]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${base}_gclk_$number]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    structure_connect $points $net
    dict incr ::structure $cell
    list $x $y [structure_pin_cap $cell A] [$buffer findITerm A]
}

proc structure_move {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc structure_loads {inst} {
    set points {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend points [structure_point $iterm] }
    }
    if {![llength $points]} { error "clock gate [$inst getName] drives nothing" }
    return $points
}

proc structure_base {inst} { string map {$ _ . _ [ _ ] _ \\ _} [$inst getName] }

# One gate and its own registers: direct, one buffer, or the builder
proc structure_single {gate} {
    set points [structure_loads $gate]
    structure_move $gate {*}[structure_centre $points]
    set load [structure_load $points]
    if {[llength $points] <= 8 && $load <= $::gate_direct_load} {
        dict incr ::structure direct
        return
    }
    set cell [structure_cell $load]
    if {[llength $points] > 8 || $cell eq ""} {
        lappend ::gate_tree_nets [[$gate findITerm GCLK] getNet]
        dict incr ::structure "builder, spread"
        return
    }
    set input [structure_buffer [structure_base $gate] $points $cell]
    [lindex $input 3] connect [[$gate findITerm GCLK] getNet]
    dict incr ::structure "single buffer"
}

# ----------------------------------------------------------------------------
# Gates of the RTL and SRAM clock gates
# ----------------------------------------------------------------------------
set groups [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    dict incr structure "gates before"
    set name [$inst getName]
    if {[string match *u_gate.u_cell $name] || [string match *_clock_gate $name]} {
        structure_move $inst {*}[structure_centre [structure_loads $inst]]
        lappend gate_tree_nets_late [[$inst findITerm GCLK] getNet]
        dict incr structure "builder, RTL and SRAM"
        continue
    }
    set enable [[$inst findITerm GATE] getNet]
    set clock  [[$inst findITerm CLK] getNet]
    if {$enable eq "NULL" || $clock eq "NULL"} { error "clock gate $name has no enable or no clock" }
    dict lappend groups "[$enable getName] [$clock getName]" $inst
}

# ----------------------------------------------------------------------------
# Gates on register enables, by enable and clock net
# ----------------------------------------------------------------------------
set sizes [dict create]
dict for {key gates} $groups { dict incr sizes [llength $gates] }
puts "gate structure: [dict size $groups] enable and clock pairs for [tcl::mathop::+ 0 {*}[lmap {k v} $sizes { expr {$k * $v} }]] gates;\
 pairs by gates: [join [lmap k [lsort -integer [dict keys $sizes]] { expr {"$k: [dict get $sizes $k]"} }] {, }]"
foreach key [lsort [dict keys $groups]] {
    set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $key]]
    set registers {}
    foreach gate $gates {
        foreach p [structure_loads $gate] {
            set master [[[lindex $p 3] getInst] getMaster]
            if {![$master isSequential] || [$master isBlock]} {
                error "clock gate [$gate getName] drives [[[lindex $p 3] getInst] getName], not a register"
            }
            lappend registers $p
        }
    }
    # Sets of at most 8 registers under one buffer each, and sets of such
    # buffers that one gate drives
    if {[llength $registers] <= 8 && [structure_load $registers] <= $gate_direct_load} {
        set leaves [list $registers]
        set clusters {}
    } else {
        set leaves [structure_split $registers $gate_leaf_span 1e9]
        set inputs {}
        foreach leaf $leaves {
            set cell [structure_cell [structure_load $leaf]]
            if {$cell eq ""} { set inputs {}; break }
            lappend inputs [list {*}[structure_centre $leaf] [structure_pin_cap $cell A] $cell [llength $inputs]]
        }
        set clusters [expr {[llength $inputs] ? [structure_split $inputs 1e9 $gate_drive_load] : {}}]
    }
    if {[llength $gates] == 1 || ([llength $clusters] == 0 && [llength $leaves] > 1)
            || [llength $clusters] > [llength $gates]} {
        foreach gate $gates { structure_single $gate }
        continue
    }
    dict incr structure "merged groups"
    set free $gates
    if {![llength $clusters]} {
        # One gate drives all the registers itself
        lassign [structure_centre $registers] x y
        set assignments [list [list $x $y $registers {}]]
    } else {
        set assignments {}
        foreach cluster $clusters {
            lassign [structure_centre $cluster] x y
            set members {}
            foreach input $cluster {
                lappend members [list [lindex $leaves [lindex $input 4]] [lindex $input 3]]
            }
            lappend assignments [list $x $y {} $members]
        }
    }
    foreach assignment $assignments {
        lassign $assignment x y direct members
        # The free gate nearest the set's centre
        set best ""
        foreach gate $free {
            set box [$gate getBBox]
            set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
            if {$best eq "" || $distance < $best_distance} { set best $gate; set best_distance $distance }
        }
        set free [lsearch -all -inline -not -exact $free $best]
        structure_move $best $x $y
        set net [[$best findITerm GCLK] getNet]
        if {[llength $direct]} {
            structure_connect $direct $net
            dict incr structure direct
        }
        foreach member $members {
            lassign $member leaf cell
            set input [structure_buffer [structure_base $best] $leaf $cell]
            [lindex $input 3] connect $net
        }
    }
    foreach gate $free {
        set net [[$gate findITerm GCLK] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { error "removed gate [$gate getName] still drives [[$iterm getInst] getName]" }
        }
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
        dict incr structure "gates removed"
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { dict incr structure "gates after" }
}
detailed_placement
puts "gate structure: [join [lmap {key count} $structure { expr {"$key $count"} }] {, }]"
