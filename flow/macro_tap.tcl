# ============================================================================
# macro_tap.tcl : clock the SRAMs from an early tap of core_clk
# ============================================================================
# Each SRAM clock pin shares its clock gate with the read registers. Each
# SRAM gets a copy of that gate of its own, with the same enable and test
# enable, placed at its clock pins,
# whose clock comes from the tree net that arrives about macro_advance
# (flow/setup.tcl; slow corner) ahead of the mean register arrival. The read
# registers stay on the original gate.

source [file join [file dirname [info script]] clock_distance.tcl]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# A tap must lie on the tree ahead of every clock gate.
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}] }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc mean_register_arrival {clock edge} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} continue
        set total [expr {$total + [get_property $pin arrival_${edge}_rise]}]
        incr count
    }
    expr {$total / $count}
}

# ----------------------------------------------------------------------------
# Clock gate behind each SRAM clock pin
# ----------------------------------------------------------------------------
set macro_pins [dict create]
set macro_gate [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        while {$driver ne "NULL" && ![string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} {
            set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver eq "NULL"} { error "no clock gate behind [$inst getName]/[[$iterm getMTerm] getName]" }
        dict set macro_gate [$inst getName] [[$driver getInst] getName]
        dict lappend macro_pins [$inst getName] $iterm
    }
}

# ----------------------------------------------------------------------------
# Tap nets of the core_clk tree
# ----------------------------------------------------------------------------
set slow_mean [mean_register_arrival core_clk max]
set taps {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {![ungated $net]} continue
    lassign [$inst getLocation] x y
    lappend taps [list [$net getName] [get_property [pin_of $output] arrival_max_rise] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A tap with room under the fanout limit that arrives at least 50 ps before
# the target, near the target and near the pins: 50 um of wire count as
# much as 50 ps, since a long wire also costs slew. Buffers between the tap
# and the gate copy make up the rest.
# A tap farther than the reach is taken only where no other serves: the
# chain's first buffer drives that wire alone, and a 2,400 um route to an
# error bank gave 1.43 ns of slew and 0.4 ns of delay that the estimate did
# not see (layout L17).
set tap_reach 800.0

proc choose_tap {target pin_x pin_y {reach 1e9}} {
    set best NULL
    set best_cost 1e9
    foreach tap $::taps {
        lassign $tap net_name arrival x y
        set net [[ord::get_db_block] findNet $net_name]
        if {$net eq "NULL" || [llength [$net getITerms]] > 8 || $arrival > $target - 0.05} continue
        set distance [clock_distance $x $y $pin_x $pin_y]
        if {$distance > $reach} continue
        set cost [expr {($target - $arrival) / 0.05 + $distance / 50.0}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    return $best
}

# Delay chain from the tap to a gate copy, one buffer at its tap end more
# or less. The last buffer stays next to the gate copy and drives its clock
# pin. The others stand at the tap, because the long wire to the SRAM on a
# tree net delayed every register behind that net (0.2 ns of register skew
# on layout L9).
proc lengthen_chain {macro_name} {
    set block [ord::get_db_block]
    set gate_clock [[$block findInst ${macro_name}_clock_gate] findITerm CLK]
    set chain [dict get $::chains $macro_name]
    set first [expr {[llength $chain] ? [[lindex $chain 0] findITerm A] : $gate_clock}]
    set tap [$first getNet]
    set number [incr ::delay_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${macro_name}_clock_delay$number]
    if {[llength $chain]} {
        $buffer setLocation {*}[[[driver_of $tap] getInst] getLocation]
    } else {
        $buffer setLocation {*}[[$block findInst ${macro_name}_clock_gate] getLocation]
    }
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${macro_name}_clock_delay${number}_out]
    $net setSigType CLOCK
    $first disconnect
    $first connect $net
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $tap
    dict set ::chains $macro_name [linsert $chain 0 $buffer]
}

proc shorten_chain {macro_name} {
    set block [ord::get_db_block]
    set chain [dict get $::chains $macro_name]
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
    dict set ::chains $macro_name [lrange $chain 1 end]
    return 1
}

# A chain of two buffers that is still late moves to an earlier tap, and its
# first buffer with it.
proc earlier_tap {macro_name missing} {
    set block [ord::get_db_block]
    set first [[lindex [dict get $::chains $macro_name] 0] findITerm A]
    set wanted [expr {[get_property [pin_of $first] arrival_max_rise] - $missing}]
    lassign [[$first getInst] getLocation] x y
    set dbu [$block getDefUnits]
    set best [choose_tap $wanted [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $::tap_reach]
    if {$best eq "NULL" || $best eq [$first getNet]} { return 0 }
    $first disconnect
    $first connect $best
    [$first getInst] setLocation {*}[[[driver_of $best] getInst] getLocation]
    return 1
}

# ----------------------------------------------------------------------------
# Gate copies
# ----------------------------------------------------------------------------
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set chains [dict create]
set delay_buffers 0
dict for {macro_name iterms} $macro_pins {
    set gate_name [dict get $macro_gate $macro_name]
    set gate [$block findInst $gate_name]
    set gate_delay [expr {[get_property [pin_of [$gate findITerm GCLK]] arrival_max_rise] - \
                          [get_property [pin_of [$gate findITerm CLK]] arrival_max_rise]}]
    set target [expr {$slow_mean - $macro_advance - $gate_delay}]

    # Centre of the SRAM clock pins
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set pin_x [expr {$sum_x / [llength $iterms] / $dbu}]
    set pin_y [expr {$sum_y / [llength $iterms] / $dbu}]

    set best [choose_tap [expr {$target - 0.25}] $pin_x $pin_y $tap_reach]
    if {$best eq "NULL"} { set best [choose_tap [expr {$target - 0.25}] $pin_x $pin_y] }
    if {$best eq "NULL"} { error "no tap for $macro_name" }

    set copy [odb::dbInst_create $block $gate_master ${macro_name}_clock_gate]
    $copy setLocation [expr {int($pin_x * $dbu)}] [expr {int($pin_y * $dbu)}]
    $copy setPlacementStatus PLACED
    [$copy findITerm SCE] connect [[$gate findITerm SCE] getNet]

    # The copy stands at the SRAM, far from the register that drives the
    # enable, so the enable gets a buffer of its own beside the copy. With
    # the copy on the very nets of the original gate, sign-off's logic check
    # found no partner for it in the RTL (layout L11). The repairs keep the
    # buffer and its net.
    set enable [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${macro_name}_clock_enable]
    $enable setLocation [expr {int($pin_x * $dbu)}] [expr {int($pin_y * $dbu)}]
    $enable setPlacementStatus PLACED
    set enable_net [odb::dbNet_create $block ${macro_name}_clock_enable_out]
    [$enable findITerm A] connect [[$gate findITerm GATE] getNet]
    [$enable findITerm X] connect $enable_net
    [$copy findITerm GATE] connect $enable_net
    $enable setDoNotTouch 1
    $enable_net setDoNotTouch 1
    [$copy findITerm CLK] connect $best
    set macro_net [odb::dbNet_create $block ${macro_name}_clock]
    $macro_net setSigType CLOCK
    [$copy findITerm GCLK] connect $macro_net
    foreach iterm $iterms {
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $macro_net
        if {[llength [$old_net getITerms]] == 1} {
            set lone [lindex [$old_net getITerms] 0]
            if {[$lone isOutputSignal]} {
                set leftover [$lone getInst]
                if {[string match sg13g2_buf_* [[$leftover getMaster] getName]]} {
                    odb::dbInst_destroy $leftover
                    odb::dbNet_destroy $old_net
                }
            }
        }
    }
    dict set chains $macro_name {}
    lengthen_chain $macro_name
    lengthen_chain $macro_name

    # The buffer at the tap drives the wire to the SRAM. As sg13g2_buf_2 it
    # gave 0.84 ns of slew over 640 um to error bank 0 (layout L18).
    [lindex [dict get $chains $macro_name] 0] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    puts [format "macro tap: %s from %s, target arrival %.3f ns" $macro_name [$best getName] $target]
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------
# Each macro whose advance exceeds the aim by more than 60 ps gets one more
# buffer behind its tap, and one that falls short loses one, until all
# settle.
proc macro_advance_now {iterm} {
    expr {[mean_register_arrival core_clk max] - [get_property [pin_of $iterm] arrival_max_rise]}
}

for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {macro_name iterms} $macro_pins {
        set advance [macro_advance_now [lindex $iterms 0]]
        if {$advance > $macro_advance + 0.06} {
            lengthen_chain $macro_name
            incr changed
        } elseif {$advance < $macro_advance - 0.06} {
            if {[shorten_chain $macro_name]} {
                incr changed
            } else {
                incr changed [earlier_tap $macro_name [expr {$macro_advance - $advance}]]
            }
        }
    }
    if {!$changed} break
}
dict for {macro_name chain} $chains {
    puts [format "macro tap: %s behind %d delay buffers, advance %.3f ns" $macro_name [llength $chain] \
        [macro_advance_now [lindex [dict get $macro_pins $macro_name] 0]]]
}
global_connect

# ----------------------------------------------------------------------------
# Advance at each corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach edge {max min} corner {slow fast} {
    set mean [mean_register_arrival core_clk $edge]
    set advances {}
    dict for {macro_name iterms} $macro_pins {
        foreach iterm $iterms {
            lappend advances [expr {$mean - [get_property [pin_of $iterm] arrival_${edge}_rise]}]
        }
    }
    set advances [lsort -real $advances]
    puts [format "macro advance at the %s corner: %.3f to %.3f ns, mean register arrival %.3f ns" \
        $corner [lindex $advances 0] [lindex $advances end] $mean]
}
