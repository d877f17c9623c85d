# ============================================================================
# tree_levels.tcl : core clock tree by level, gate and region
# ============================================================================
# One corner a session. DB names the database (default the clock stage);
# a database with wires is extracted, one without is estimated.

set check_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set timing_corners [dict create $check_corner [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
} $check_corner]]

source [file join [file dirname [info script]] .. flow setup.tcl]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/4_cts.odb"}]
if {![file exists $database]} { error "no database $database" }
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
source [file join [file dirname [info script]] .. flow parasitics.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -for_timing {*}$extract_args
    set parasitics extracted
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
    set_global_routing_layer_adjustment Metal2 0.4
    set_global_routing_layer_adjustment Metal3 0.2
    set_global_routing_layer_adjustment Metal4-Metal5 0.1
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "global-route"
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

source $build_dir/2_floorplan_regions.tcl
lassign $region(spine_north) spine_left - spine_right -

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    get_property [pin_of $iterm] arrival_max_rise
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Routed length where the net has wires, else half the bounding box
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { return [expr {[$wire getLength] / double($::dbu)}] }
    set box [$net getTermBBox]
    expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($::dbu)}
}

proc place_name {x y} {
    foreach name {R0_gap C0 C1 C2 spine_north spine_south} {
        lassign $::region($name) x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            if {$name in {C0 C1 C2}} {
                if {$x < $::spine_left} { return $name.west }
                if {$x > $::spine_right} { return $name.east }
                return $name.spine
            }
            return $name
        }
    }
    return R0
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc is_tree_cell {inst} {
    string match {sg13g2_[bi][un][fv]*} [[$inst getMaster] getName]
}

proc is_gate {inst} {
    string match sg13g2_slgcp* [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Walk from the clock port
# ----------------------------------------------------------------------------
# Each tree cell gets its level (cells from the port), the gate above it and
# its stage delay. Sinks are the register and macro clock pins.
set port_net [[$block findBTerm core_clk] getNet]
set frontier [list [list $port_net 0 ""]]
set cells {}
set sinks {}
while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
        lassign $item net level gate
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} {
                lassign [location $inst] x y
                lappend sinks [list [$inst getName] [arrival $iterm] $x $y $gate [$master isBlock] $level]
                continue
            }
            set output [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm X]}]
            if {$output eq "NULL"} { set output [$inst findITerm Y] }
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set out_net [$output getNet]
            set cell_gate $gate
            if {[is_gate $inst]} { set cell_gate [$inst getName] }
            lassign [location $inst] x y
            set fanout [llength [lmap t [$out_net getITerms] { expr {[$t isInputSignal] ? 1 : [continue]} }]]
            lappend cells [dict create name [$inst getName] master [$master getName] level [expr {$level + 1}] \
                gate $cell_gate fanout $fanout length [net_length $out_net] x $x y $y \
                in [arrival $iterm] out [arrival $output] is_gate [is_gate $inst]]
            lappend next [list $out_net [expr {$level + 1}] $cell_gate]
        }
    }
    set frontier $next
}
if {![llength $sinks]} { error "no sinks found behind core_clk" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set registers [lmap s $sinks { expr {[lindex $s 5] ? [continue] : $s} }]
set macros    [lmap s $sinks { expr {[lindex $s 5] ? $s : [continue]} }]
set register_arrivals [lsort -real [lmap s $registers { lindex $s 1 }]]
set register_levels   [lsort -integer [lmap s $registers { lindex $s 6 }]]
puts [format "core_clk at %s, %s parasitics, %s" $check_corner $parasitics [file tail $database]]
puts [format "registers %d, macro clock pins %d, tree cells %d, clock gates %d" [llength $registers] \
    [llength $macros] [llength $cells] [llength [lmap c $cells { expr {[dict get $c is_gate] ? 1 : [continue]} }]]]
puts [format "register insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns, levels %d to %d" \
    [lindex $register_arrivals 0] [lindex $register_arrivals end] [mean $register_arrivals] \
    [expr {[lindex $register_arrivals end] - [lindex $register_arrivals 0]}] \
    [lindex $register_levels 0] [lindex $register_levels end]]
set total_length 0.0
foreach cell $cells { set total_length [expr {$total_length + [dict get $cell length]}] }
puts [format "tree wire %.0f um (port net %.0f um)" $total_length [net_length $port_net]]

puts "\nBy level (cells counted from the port)"
puts [format "%-5s %6s %6s %8s %9s %9s %9s  %s" level cells gates fanout wire_um delay_ns out_ns sizes]
set max_level [tcl::mathfunc::max {*}[lmap c $cells { dict get $c level }]]
for {set level 1} {$level <= $max_level} {incr level} {
    set here [lmap c $cells { expr {[dict get $c level] == $level ? $c : [continue]} }]
    if {![llength $here]} continue
    set sizes [dict create]
    foreach c $here { dict incr sizes [string map {sg13g2_ ""} [dict get $c master]] }
    set sizes [join [lmap {k v} [lsort -stride 2 -index 0 $sizes] { expr {"$k:$v"} }] " "]
    set length 0.0
    foreach c $here { set length [expr {$length + [dict get $c length]}] }
    puts [format "%-5d %6d %6d %8.2f %9.0f %9.3f %9.3f  %s" $level [llength $here] \
        [llength [lmap c $here { expr {[dict get $c is_gate] ? 1 : [continue]} }]] \
        [mean [lmap c $here { dict get $c fanout }]] $length \
        [mean [lmap c $here { expr {[dict get $c out] - [dict get $c in]} }]] \
        [mean [lmap c $here { dict get $c out }]] $sizes]
}

puts "\nTrunk from the port (levels with at most four cells)"
foreach c [lsort -command {apply {{a b} {expr {[dict get $a level] - [dict get $b level]}}}} $cells] {
    set level [dict get $c level]
    if {[llength [lmap d $cells { expr {[dict get $d level] == $level ? 1 : [continue]} }]] > 4} continue
    puts [format "  %2d %-32s %-14s (%7.1f, %7.1f) %-12s fanout %d wire %6.0f um, out %.3f ns" $level \
        [dict get $c name] [dict get $c master] [dict get $c x] [dict get $c y] \
        [place_name [dict get $c x] [dict get $c y]] [dict get $c fanout] [dict get $c length] [dict get $c out]]
}

puts "\nClock gates against their sinks"
puts [format "%-44s %-12s %-12s %6s %8s %7s %7s %7s %7s" gate at sinks_at sinks off_um clk_ns gclk_ns first last]
foreach c $cells {
    if {![dict get $c is_gate]} continue
    set name [dict get $c name]
    set own [lmap s $sinks { expr {[lindex $s 4] eq $name ? $s : [continue]} }]
    if {![llength $own]} continue
    set x [mean [lmap s $own { lindex $s 2 }]]
    set y [mean [lmap s $own { lindex $s 3 }]]
    set times [lsort -real [lmap s $own { lindex $s 1 }]]
    set places [dict create]
    foreach s $own { dict incr places [place_name [lindex $s 2] [lindex $s 3]] }
    set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $places] 0]
    puts [format "%-44s %-12s %-12s %6d %8.0f %7.3f %7.3f %7.3f %7.3f" $name \
        [place_name [dict get $c x] [dict get $c y]] $main [llength $own] \
        [expr {abs($x - [dict get $c x]) + abs($y - [dict get $c y])}] [dict get $c in] [dict get $c out] \
        [lindex $times 0] [lindex $times end]]
}

puts "\nBuffers with one load (balancing and chains)"
set kinds [dict create]
foreach c $cells {
    if {[dict get $c fanout] != 1 || [dict get $c is_gate]} continue
    if {[string match *_clock_delay* [dict get $c name]]} {
        set kind "macro tap chain"
    } elseif {[dict get $c gate] ne ""} {
        set kind "behind a gate"
    } elseif {[dict get $c level] <= 3} {
        set kind "trunk (levels 1-3)"
    } else {
        set kind "ungated branch"
    }
    dict lappend kinds $kind [dict get $c length]
}
dict for {kind lengths} $kinds {
    puts [format "  %-20s %5d, wire %7.0f um" $kind [llength $lengths] [tcl::mathop::+ 0.0 {*}$lengths]]
}

puts "\nRegister arrival by region"
puts [format "%-12s %6s %7s %7s %7s %7s" region count first mean last levels]
set by_place [dict create]
foreach s $registers { dict lappend by_place [place_name [lindex $s 2] [lindex $s 3]] $s }
foreach place [lsort [dict keys $by_place]] {
    set group [dict get $by_place $place]
    set times [lsort -real [lmap s $group { lindex $s 1 }]]
    set levels [lsort -integer [lmap s $group { lindex $s 6 }]]
    puts [format "%-12s %6d %7.3f %7.3f %7.3f %4d-%d" $place [llength $group] [lindex $times 0] [mean $times] \
        [lindex $times end] [lindex $levels 0] [lindex $levels end]]
}

puts "\nRegister arrival by gate (ungated first)"
set by_gate [dict create]
foreach s $registers { dict lappend by_gate [expr {[lindex $s 4] eq "" ? "(ungated)" : [lindex $s 4]}] $s }
foreach gate [lsort [dict keys $by_gate]] {
    set times [lsort -real [lmap s [dict get $by_gate $gate] { lindex $s 1 }]]
    puts [format "  %-44s %5d %7.3f %7.3f %7.3f" $gate [llength $times] [lindex $times 0] [mean $times] [lindex $times end]]
}

set latest [lrange [lsort -real -index 1 -decreasing $registers] 0 9]
puts "\nLatest registers"
foreach s $latest {
    puts [format "  %-60s %7.3f %-12s level %d gate %s" [lindex $s 0] [lindex $s 1] \
        [place_name [lindex $s 2] [lindex $s 3]] [lindex $s 6] [lindex $s 4]]
}
set earliest [lrange [lsort -real -index 1 $registers] 0 9]
puts "\nEarliest registers"
foreach s $earliest {
    puts [format "  %-60s %7.3f %-12s level %d gate %s" [lindex $s 0] [lindex $s 1] \
        [place_name [lindex $s 2] [lindex $s 3]] [lindex $s 6] [lindex $s 4]]
}
