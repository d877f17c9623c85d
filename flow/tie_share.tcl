# ============================================================================
# tie_share.tcl : one tie cell for each group of nearby constant pins
# ============================================================================
# Synthesis leaves one tie-high and one tie-low net across the whole block.
# Their loads are pooled by kind, grouped by the place of each pin in squares
# of tie_bin um, and split into groups of at most tie_fanout pins (the
# library's fanout limit). Each group gets its own tie cell at the group's
# centre, which detailed placement then legalizes. Nets that reach a port
# keep their tie cell, and so do the spare clusters, which tie their own.
# Tie pins have no timing arc, so the shared nets carry no slew. The nets are
# kept from later repair, which would split those that reach macro pins.

set tie_bin    30.0
set tie_fanout 8

proc tie_share {master_name pin_name prefix} {
    set block  [ord::get_db_block]
    set dbu    [$block getDefUnits]
    set master [[ord::get_db] findMaster $master_name]
    set loads  {}
    set old    0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[string match spare_* [$inst getName]]} continue
        set out [$inst findITerm $pin_name]
        set net [$out getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            if {$iterm eq $out} continue
            # A macro's pins lie along its edge, so each load counts at its pin.
            set box [$iterm getBBox]
            lappend loads [list [expr {[$box xMin] + [$box getDX] / 2}] \
                                [expr {[$box yMin] + [$box getDY] / 2}] $iterm]
        }
        foreach iterm [$net getITerms] { $iterm disconnect }
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        incr old
    }

    # Loads by square, then in rows within a square.
    set bin [expr {round($::tie_bin * $dbu)}]
    set squares {}
    foreach load $loads {
        lassign $load x y iterm
        dict lappend squares [list [expr {$x / $bin}] [expr {$y / $bin}]] $load
    }
    set made 0
    foreach key [lsort -dictionary [dict keys $squares]] {
        set sorted [lsort -integer -index 0 [lsort -integer -index 1 [dict get $squares $key]]]
        for {set i 0} {$i < [llength $sorted]} {incr i $::tie_fanout} {
            set group [lrange $sorted $i [expr {$i + $::tie_fanout - 1}]]
            set sx 0
            set sy 0
            foreach load $group { incr sx [lindex $load 0]; incr sy [lindex $load 1] }
            set name ${prefix}_$made
            set inst [odb::dbInst_create $block $master $name]
            set net  [odb::dbNet_create $block ${name}_net]
            [$inst findITerm $pin_name] connect $net
            foreach load $group { [lindex $load 2] connect $net }
            # Else the repair gives each pin of a macro its own tie cell again.
            $net setDoNotTouch 1
            $inst setLocation [expr {$sx / [llength $group] - [$master getWidth] / 2}] \
                              [expr {$sy / [llength $group] - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr made
        }
    }
    puts [format "tie sharing: %s, %d pins, %d tie cells in place of %d" $master_name [llength $loads] $made $old]
    return $made
}

tie_share sg13g2_tiehi L_HI tie_hi
tie_share sg13g2_tielo L_LO tie_lo
