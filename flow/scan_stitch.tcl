# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================
# Chains 0 to 6 hold the core_clk flops and chain 7 the ahb_clk flops. Each
# chain snakes through its flops row band by row band, so its wires stay
# short, and ends on a flop that is no synchronizer's first stage.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------
# The clock pin is traced back through clock gates and buffers to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set net ""
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set net [$input getNet] }
        }
        if {$net eq ""} { return "" }
    }
    return ""
}

set flops [dict create core_clk {} ahb_clk {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} { error "[$inst getName]: clock from '$port'" }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
set band_height 30.24
proc snake {entries band_height} {
    set keyed {}
    foreach entry $entries {
        lassign $entry name x y
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $name]
    }
    lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $item 2 }
}

set core_order [snake [dict get $flops core_clk] $band_height]
set ahb_order  [snake [dict get $flops ahb_clk]  $band_height]

set chains {}
set core_count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $core_count / $core_chains}]
    set last  [expr {($chain + 1) * $core_count / $core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains $ahb_order

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set index 0
foreach chain $chains {
    if {![llength $chain]} { error "scan chain $index is empty" }

    # No chain ends on a synchronizer's first stage.
    set tail [lindex $chain end]
    if {[llength $chain] > 1 && [regexp $sync_first_stage $tail]} {
        set chain [lreplace $chain end-1 end $tail [lindex $chain end-1]]
    }

    set previous [port_net "scan_in\[$index\]"]
    foreach name $chain {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
    }

    # The scan output was tied low in the netlist.
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
        $out_bterm disconnect
        if {[llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] {
                set tie [$iterm getInst]
                if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            }
            if {[llength [$old_net getITerms]] == 0} {
                odb::dbNet_destroy $old_net
            } elseif {[$old_net getName] eq [$out_bterm getName]} {
                $old_net rename "[$out_bterm getName]_tie"
            }
        }
    }
    $out_bterm connect $previous

    puts "scan chain $index: [llength $chain] flops, [lindex $chain 0] to [lindex $chain end]"
    incr index
}
