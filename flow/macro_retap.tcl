# ============================================================================
# macro_retap.tcl : SRAM delay chains tuned again on extracted wires
# ============================================================================
# The chains of flow/macro_tap.tcl were tuned on placement estimates, which
# misjudge the long tree wires by up to 0.7 ns. Each SRAM whose advance on
# extracted wires lies more than 90 ps off macro_advance (flow/setup.tcl)
# gets one buffer more or less at the tap end of its chain. A chain of two
# buffers that is still late moves to an earlier tree net with room under the
# fanout limit. The edits are placed and routed in place, so the layout needs
# no new route.

set advance_band    0.09
set tap_reach       800.0
set block           [ord::get_db_block]
set dbu             [$block getDefUnits]
source [file join [file dirname [info script]] .. tools route_edits.tcl]
source [file join [file dirname [info script]] clock_distance.tcl]

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc mean_register_arrival {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*"]] {
        if {![string match */CLK [get_full_name $pin]]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

# Chain buffers from the tap end to the gate copy
proc chain_of {macro_name} {
    set block [ord::get_db_block]
    set chain {}
    set driver [driver_of [[[$block findInst ${macro_name}_clock_gate] findITerm CLK] getNet]]
    set prefix ${macro_name}_clock_delay
    while {$driver ne "NULL" && [string equal -length [string length $prefix] $prefix [[$driver getInst] getName]]} {
        set chain [linsert $chain 0 [$driver getInst]]
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    return $chain
}

# ----------------------------------------------------------------------------
# Chain edits
# ----------------------------------------------------------------------------
proc lengthen_chain {macro_name} {
    set block [ord::get_db_block]
    set first [[lindex [chain_of $macro_name] 0] findITerm A]
    set tap [$first getNet]
    set number 0
    while {[$block findInst ${macro_name}_clock_delay_retap$number] ne "NULL"} { incr number }
    set name ${macro_name}_clock_delay_retap$number
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    $buffer setLocation {*}[[$first getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    $first disconnect
    $first connect $net
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $tap
}

proc shorten_chain {macro_name} {
    set block [ord::get_db_block]
    set chain [chain_of $macro_name]
    if {[llength $chain] <= 2} { return 0 }
    set buffer [lindex $chain 0]
    set tap [[$buffer findITerm A] getNet]
    set net [[$buffer findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    odb::dbInst_destroy $buffer
    foreach load $loads {
        $load disconnect
        $load connect $tap
    }
    odb::dbNet_destroy $net
    return 1
}

# The ungated tree net with fewer than eight loads that comes nearest to
# the wanted arrival and to the chain, 50 um of wire counting as 50 ps. The
# chains themselves are no taps.
proc move_tap {macro_name missing} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set first [[lindex [chain_of $macro_name] 0] findITerm A]
    set tap   [$first getNet]
    set wanted [expr {[get_property [pin_of $first] arrival_max_rise] - $missing}]
    lassign [[$first getInst] getLocation] chain_x chain_y
    set best NULL
    set best_cost 1e9
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string first _clock_delay [$inst getName]] >= 0} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || $net eq $tap || [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] > 8 || ![ungated $net]} continue
        set arrival [get_property [pin_of $output] arrival_max_rise]
        if {$arrival > $wanted + 0.03} continue
        lassign [$inst getLocation] x y
        set distance [clock_distance [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($chain_x) / $dbu}] [expr {double($chain_y) / $dbu}]]
        if {$distance > $::tap_reach} continue
        set cost [expr {($wanted - $arrival) / 0.05 + $distance / 50.0}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { return 0 }
    $first disconnect
    $first connect $best
    puts [format "macro retap: %s moves from %s to %s, %.0f um away" $macro_name [$tap getName] [$best getName] $best_distance]
    return 1
}

proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}] }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
set macro_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
            dict lappend macro_pins [$inst getName] $iterm
        }
    }
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# A macro that would be turned back the way it came last stays as it is,
# unless it lies outside 0.15 ns of the aim.
edits_open
set last_step [dict create]
for {set round 0} {$round < 8} {incr round} {
    extract_parasitics -for_timing {*}$extract_args
    set mean [mean_register_arrival]
    set changed 0
    dict for {macro_name iterms} $macro_pins {
        set advance [expr {$mean - [get_property [pin_of [lindex $iterms 0]] arrival_max_rise]}]
        puts [format "macro retap round %d: %s advance %.3f ns, chain of %d" $round $macro_name $advance \
            [llength [chain_of $macro_name]]]
        set last [expr {[dict exists $last_step $macro_name] ? [dict get $last_step $macro_name] : ""}]
        if {abs($advance - $macro_advance) > 0.15} { set last "" }
        if {$advance > $macro_advance + $advance_band && $last ne "earlier"} {
            lengthen_chain $macro_name
            dict set last_step $macro_name later
            incr changed
        } elseif {$advance < $macro_advance - $advance_band && $last ne "later"} {
            if {[shorten_chain $macro_name] || [move_tap $macro_name [expr {$macro_advance - $advance}]]} {
                dict set last_step $macro_name earlier
                incr changed
            }
        }
    }
    if {!$changed} break
    puts "macro retap round $round: [edits_route $extract_args]"
}
edits_close

# The repair after this keeps the chains as tuned.
dict for {macro_name iterms} $macro_pins {
    set_dont_touch [get_cells [lmap inst [chain_of $macro_name] { $inst getName }]]
}
