# ============================================================================
# tree_split.tcl : every cell of the core clock network with its part and class
# ============================================================================
# Walks the core clock from its port on a database (DB, default the final
# one) and writes one tab-separated row a cell of the clock network, for
# scripts/tree_split.py to join with sign-off's per-instance power:
#
#   cell  instance master level part class gate kind fanout wire_um sinks
#
# part   top: from the port to the gates' clock inputs, the ungated
#             registers and the SRAM tap chains (switches every cycle)
#        gate: a clock gate itself
#        behind: a cell behind a gate
# class  of the nearest gate above (or of the gate itself): rtl (the RTL's
#        clock_gate cells), nested (an enable gate behind an RTL gate),
#        enable (every other enable gate), sram (the SRAM gate copies and
#        their tap chains), or "-" in the top part
# kind   gate, tap (SRAM delay chain and retap buffers), balance (routed
#        balance), gate_buffer (the buffer that the flow puts behind a gate
#        without a tree, and the buffers of flow/gate_structure.tcl),
#        padding (a buffer of the builder with one load that is a buffer
#        too), drive (every other buffer of the builder)
# sinks  register, gate and macro clock pins and buffers that the cell drives
#        itself, as reg:N,gate:N,macro:N,buffer:N
# Rows "gate" give each gate's enable net for the count of gates that share
# one. Rows of part "ahb" are the cells of the AHB clock's tree. The walk
# reads the database only, no timing.

source [file join [file dirname [info script]] .. flow setup.tcl]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_final.odb"}]
if {![file exists $database]} { error "no database $database" }
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { return [expr {[$wire getLength] / double($::dbu)}] }
    set box [$net getTermBBox]
    expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($::dbu)}
}

proc is_gate {inst} { string match sg13g2_slgcp* [[$inst getMaster] getName] }
proc is_register {master} { string match sg13g2_*df* [$master getName] }

proc gate_class {inst above_class} {
    set name [$inst getName]
    if {[string match *_clock_gate $name]} { return sram }
    if {[string match *u_gate.u_cell $name]} { return rtl }
    if {$above_class eq "rtl"} { return nested }
    return enable
}

proc output_of {inst} {
    foreach pin {GCLK X Y} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

set port_net [[$block findBTerm core_clk] getNet]
if {$port_net eq "NULL"} { error "core_clk has no net" }
set frontier [list [list $port_net 0 top - -]]
set rows 0
set registers 0
while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
        lassign $item net level part class gate
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_register $master]} {
                if {![$master isBlock]} { incr registers }
                continue
            }
            # a gate's enable or test pin on a clock net would be a fault
            if {[is_gate $inst] && [$iterm getMTerm] ne [[$inst findITerm CLK] getMTerm]} {
                error "[$inst getName]: clock on pin [[$iterm getMTerm] getName]"
            }
            set output [output_of $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set out_net [$output getNet]
            set name [$inst getName]
            set counts [dict create reg 0 gate 0 macro 0 buffer 0]
            foreach load [$out_net getITerms] {
                if {![$load isInputSignal]} continue
                set load_master [[$load getInst] getMaster]
                if {[$load_master isBlock]} {
                    dict incr counts macro
                } elseif {[is_register $load_master]} {
                    dict incr counts reg
                } elseif {[is_gate [$load getInst]]} {
                    dict incr counts gate
                } else {
                    dict incr counts buffer
                }
            }
            set fanout [expr {[dict get $counts reg] + [dict get $counts gate] + [dict get $counts macro] + [dict get $counts buffer]}]
            if {[is_gate $inst]} {
                set cell_part gate
                set cell_class [gate_class $inst $class]
                set cell_gate $name
                set kind gate
                set enable [[$inst findITerm GATE] getNet]
                puts [format "gate\t%s\t%s\t%s" $name $cell_class \
                    [expr {$enable eq "NULL" ? "-" : [$enable getName]}]]
            } else {
                set cell_part [expr {$part eq "top" ? "top" : "behind"}]
                set cell_class $class
                set cell_gate $gate
                if {[string first _clock_delay $name] >= 0} {
                    set kind tap
                    set cell_class sram
                    set cell_part top
                } elseif {[string match clock_balance_* $name]} {
                    set kind balance
                } elseif {[string match *_gbuf* $name]} {
                    set kind gate_buffer
                } elseif {$fanout == 1 && [dict get $counts buffer] == 1} {
                    set kind padding
                } else {
                    set kind drive
                }
            }
            set sinks [join [lmap {k v} $counts { expr {"$k:$v"} }] ,]
            puts [format "cell\t%s\t%s\t%d\t%s\t%s\t%s\t%s\t%d\t%.1f\t%s" $name [$master getName] \
                [expr {$level + 1}] $cell_part $cell_class $cell_gate $kind $fanout [net_length $out_net] $sinks]
            incr rows
            set child_part [expr {$cell_part eq "top" ? "top" : "behind"}]
            if {$cell_class eq "sram"} { set child_part top }
            lappend next [list $out_net [expr {$level + 1}] $child_part $cell_class $cell_gate]
        }
    }
    set frontier $next
}
puts [format "port\tcore_clk\t%.1f" [net_length $port_net]]

# The AHB clock's tree, for the power groups: every cell behind ahb_clk
set ahb_net [[$block findBTerm ahb_clk] getNet]
if {$ahb_net eq "NULL"} { error "ahb_clk has no net" }
set frontier [list $ahb_net]
set level 0
while {[llength $frontier]} {
    set next {}
    incr level
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_register $master]} continue
            set output [output_of $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set fanout [llength [lmap t [[$output getNet] getITerms] { expr {[$t isInputSignal] ? 1 : [continue]} }]]
            puts [format "cell\t%s\t%s\t%d\tahb\t-\t-\tdrive\t%d\t%.1f\treg:0,gate:0,macro:0,buffer:0" \
                [$inst getName] [$master getName] $level $fanout [net_length [$output getNet]]]
            lappend next [$output getNet]
        }
    }
    set frontier $next
}
puts [format "total\t%d cells\t%d registers" $rows $registers]
if {!$rows || !$registers} { error "no clock network found behind core_clk" }
