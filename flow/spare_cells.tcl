# ============================================================================
# spare_cells.tcl : spare cell clusters for metal-only changes
# ============================================================================
# Sourced after global placement and before scan stitching, so that every
# spare flop joins a chain and the clock tree. Each cluster sits at one point
# and detailed placement spreads it over the free sites around that point.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
source $build_dir/2_floorplan_regions.tcl

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# Gates as master and count, flops on core_clk and on ahb_clk, and antenna
# diodes. The status and AHB clusters hold the patch that a late register
# change needs: a 16-bit compare, a sticky bit and two read-data bits.
set tie_loads_max 8

set spare_contents(standard) {
    sg13g2_inv_1 4  sg13g2_nand2_1 4  sg13g2_nor2_1 4  sg13g2_a21oi_1 2  sg13g2_o21ai_1 2
    sg13g2_xor2_1 2  sg13g2_mux2_1 2  sg13g2_buf_2 2  sg13g2_buf_8 1
}
set spare_flops(standard)  {core_clk 2}
set spare_diodes(standard) 4

set spare_contents(status) {
    sg13g2_inv_1 8  sg13g2_nand2_1 16  sg13g2_nor2_1 12  sg13g2_a21oi_1 4  sg13g2_o21ai_1 4
    sg13g2_xor2_1 20  sg13g2_mux2_1 2  sg13g2_buf_2 2  sg13g2_buf_8 1
}
set spare_flops(status)  {core_clk 2}
set spare_diodes(status) 8

set spare_contents(ahb) {
    sg13g2_inv_1 6  sg13g2_nand2_1 6  sg13g2_nor2_1 6  sg13g2_a21oi_1 4  sg13g2_o21ai_1 4
    sg13g2_xor2_1 4  sg13g2_mux2_1 2  sg13g2_buf_2 2  sg13g2_buf_8 1
}
set spare_flops(ahb)  {core_clk 2 ahb_clk 2}
set spare_diodes(ahb) 6

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------
proc box_point {box fx fy} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 + $fx * ($x1 - $x0)}] [expr {$y0 + $fy * ($y1 - $y0)}]
}

proc inst_centroid {patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set sx 0.0
    set sy 0.0
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                set sx [expr {$sx + double($x) / $dbu}]
                set sy [expr {$sy + double($y) / $dbu}]
                incr count
                break
            }
        }
    }
    if {$count == 0} { error "no instance matches $patterns" }
    list [expr {$sx / $count}] [expr {$sy / $count}]
}

set clusters {}

# Six points along each channel, one every sixth of its length
foreach channel {C0 C1 C2} {
    for {set i 0} {$i < 6} {incr i} {
        lappend clusters [string tolower $channel]_$i standard [box_point $region($channel) [expr {($i + 0.5) / 6.0}] 0.5]
    }
}

# Two points in each half of the spine and one in the R0 gap
foreach half {north south} {
    for {set i 0} {$i < 2} {incr i} {
        lappend clusters spine_${half}_$i standard [box_point $region(spine_$half) [expr {0.25 + 0.5 * $i}] 0.5]
    }
}
lappend clusters r0_gap standard [box_point $region(R0_gap) 0.25 0.5]

# Beside the update ports, in the channel that their pins face
set upd_y 0.0
set upd_count 0
foreach bterm [$block getBTerms] {
    if {![string match upd_* [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set upd_y [expr {$upd_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr upd_count
    }
}
if {$upd_count == 0} { error "no update port pins" }
set upd_y [expr {$upd_y / $upd_count}]
set nearest ""
foreach channel {C0 C1 C2} {
    lassign $region($channel) x0 y0 x1 y1
    set distance [expr {$upd_y < $y0 ? $y0 - $upd_y : ($upd_y > $y1 ? $upd_y - $y1 : 0.0)}]
    if {$nearest eq "" || $distance < $best} {
        set nearest $channel
        set best $distance
    }
}
lassign $region($nearest) x0 y0 x1 y1
set upd_y [expr {min(max($upd_y, $y0 + 20.0), $y1 - 20.0)}]
lappend clusters update standard [list [expr {$x0 + 40.0}] $upd_y]

# Between the scale registers and the status register, and beside the AHB
# slave's read data
lappend clusters status status [inst_centroid {u_median_scale.scale_work* u_ahb_regs.u_registers.singular*}]
lappend clusters ahb ahb [inst_centroid {u_ahb_regs.u_slave.hrdata*}]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
set input_pins {
    sg13g2_inv_1 {A}  sg13g2_nand2_1 {A B}  sg13g2_nor2_1 {A B}  sg13g2_a21oi_1 {A1 A2 B1}
    sg13g2_o21ai_1 {A1 A2 B1}  sg13g2_xor2_1 {A B}  sg13g2_mux2_1 {A0 A1 S}  sg13g2_buf_2 {A}
    sg13g2_buf_8 {A}
}
set scan_enable [$block findNet $scan_en_port]
if {$scan_enable eq "NULL"} { error "no net on $scan_en_port" }

proc spare_inst {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    set dbu [[ord::get_db_block] getDefUnits]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Tie outputs are handed out in turns, at most tie_loads_max loads each.
proc tie_pin {cluster level x y} {
    upvar #0 tie_state state
    set key $cluster.$level
    if {![info exists state($key)] || [lindex $state($key) 1] >= $::tie_loads_max} {
        set count [expr {[info exists state($key.count)] ? $state($key.count) : 0}]
        set state($key.count) [expr {$count + 1}]
        set master [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set pin [expr {$level ? "L_HI" : "L_LO"}]
        set name spare_${cluster}_tie[expr {$level ? "hi" : "lo"}]_$count
        set tie [spare_inst $master $name $x $y]
        set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
        [$tie findITerm $pin] connect $net
        set state($key) [list $net 0]
    }
    lassign $state($key) net used
    set state($key) [list $net [expr {$used + 1}]]
    return $net
}

set spare_area 0.0
set spare_count 0
foreach {cluster kind point} $clusters {
    lassign $point x y
    # A point off the logic regions moves to the nearest one, 20 um inside.
    set best ""
    foreach {name box} [array get region] {
        lassign $box x0 y0 x1 y1
        set cx [expr {min(max($x, $x0 + 20.0), $x1 - 20.0)}]
        set cy [expr {min(max($y, $y0 + 20.0), $y1 - 20.0)}]
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set point [list $cx $cy]
        }
    }
    lassign $point x y
    set cell_count 0
    foreach {master_name count} $spare_contents($kind) {
        set short [string map {sg13g2_ ""} $master_name]
        for {set i 0} {$i < $count} {incr i} {
            set inst [spare_inst $master_name spare_${cluster}_${short}_$i $x $y]
            foreach pin [dict get $input_pins $master_name] {
                [$inst findITerm $pin] connect [tie_pin $cluster 0 $x $y]
            }
            incr cell_count
        }
    }

    # A spare flop is clocked and chained like any other, with its data
    # input tied low and its reset held inactive, so that a change rewires
    # only those two pins.
    foreach {clock count} $spare_flops($kind) {
        set clock_net [[$block findBTerm $clock] getNet]
        for {set i 0} {$i < $count} {incr i} {
            set inst [spare_inst sg13g2_sdfrbpq_1 spare_${cluster}_flop_${clock}_$i $x $y]
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm D] connect [tie_pin $cluster 0 $x $y]
            [$inst findITerm RESET_B] connect [tie_pin $cluster 1 $x $y]
            [$inst findITerm SCE] connect $scan_enable
            incr cell_count
        }
    }

    # Antenna diodes stay unconnected until a changed net needs one.
    for {set i 0} {$i < $spare_diodes($kind)} {incr i} {
        spare_inst sg13g2_antennanp spare_${cluster}_antenna_$i $x $y
        incr cell_count
    }
    puts [format "spare cluster %-16s %-8s at %8.2f %8.2f: %d cells" $cluster $kind $x $y $cell_count]
}

# Spare gates, ties and their nets are kept from every later repair once
# they are wired. The flops stay free, since the tree builder refuses a
# kept flop.
global_connect
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    if {![string match *flop* [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_*_tie* [$net getName]]} { $net setDoNotTouch 1 }
        }
    }
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_count
}
puts [format "spare cells: %d in %d clusters, %.1f um2" $spare_count [expr {[llength $clusters] / 3}] $spare_area]
