# ============================================================================
# floorplan.tcl : outline, macro bands, pins and power grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Swapped before the outline is sized, since the starting utilization counts
# the scan flops, and before the constraints are read, since the swap makes
# each flop anew.
source [file join [file dirname [info script]] scan_swap.tcl]
read_sdc $sdc_dir/func.sdc

# ----------------------------------------------------------------------------
# Macros by master and instance path
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set record_banks {}
set error_banks  {}
set histograms   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch $master {
        RM_IHPSG13_1P_512x64_c2_bm_bist { lappend record_banks [$inst getName] }
        RM_IHPSG13_1P_512x16_c2_bm_bist { lappend error_banks  [$inst getName] }
        RM_IHPSG13_2P_512x16_c2_bm_bist { lappend histograms   [$inst getName] }
    }
}
# A record bank's path names its quarter as the first index and its half as
# lo or hi. Error banks and histograms sort by their bank number.
set records {}
foreach name $record_banks {
    if {![regexp {\[(\d)\\?\]} $name -> quarter] || ![regexp {(?:^|[._])(lo|hi)(?:[._]|$)} $name -> half]} {
        error "record bank $name names no quarter and half"
    }
    dict set records q${quarter}_$half $name
}
set error_banks  [lsort -dictionary $error_banks]
set histograms   [lsort -dictionary $histograms]
if {[dict size $records] != 8 || [llength $error_banks] != 4 || [llength $histograms] != 2} {
    error "expected 8 record banks, 4 error banks and 2 histograms, found\
           [dict size $records], [llength $error_banks] and [llength $histograms]"
}

proc master_size {inst_name} {
    set master [[[ord::get_db_block] findInst $inst_name] getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size [dict get $records q0_lo]] record_width record_height
lassign [master_size [lindex $error_banks 0]]  error_width  error_height
lassign [master_size [lindex $histograms 0]]   hist_width   hist_height

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is frozen. The netlist only checks it.
set std_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set std_area [expr {$std_area + $area}]
    }
}

set site_width  0.48
set row_height  3.78
set start_utilization [expr {$std_area / ($core_width * $core_height - $macro_area)}]
if {$start_utilization < $min_utilization} {
    error [format "starting utilization %.2f%% is below %.0f%%: the netlist is smaller than the frozen one" \
        [expr {100 * $start_utilization}] [expr {100 * $min_utilization}]]
}
set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------
# From north to south: R0, C0, R1 and R2 back to back, C1, R3 and R4 back to
# back, C2. The channels share what the macros, their pin halos and the two
# back gaps leave, in the proportions of the nets that cross the spine's edge
# in each (666, 685 and 444 at the busiest edge, by scripts/crossing_buses.py
# on layout L14 with the quarter halves as placed below).
set core_box [$block getCoreArea]
set left   [expr {double([$core_box xMin]) / $dbu}]
set right  [expr {double([$core_box xMax]) / $dbu}]
set bottom [expr {double([$core_box yMin]) / $dbu}]
set top    [expr {double([$core_box yMax]) / $dbu}]
if {abs($right - $left - $core_width) > 0.001 || abs($top - $bottom - $core_height) > 0.001} {
    error "the rows do not fill the frozen core of $core_width x $core_height um"
}

set channels [expr {$core_height - $hist_height - 4 * $record_height - 2 * $back_gap}]
set channel_share {C0 0.37 C1 0.38 C2 0.25}
proc snap_row {y} { expr {floor(($y - $::bottom) / $::row_height) * $::row_height + $::bottom} }

set r0_bottom [snap_row [expr {$top - $hist_height}]]
set r1_top    [snap_row [expr {$r0_bottom - $channels * [dict get $channel_share C0]}]]
set r1_bottom [expr {$r1_top - $record_height}]
set r2_top    [expr {$r1_bottom - $back_gap}]
set r2_bottom [expr {$r2_top - $record_height}]
set r3_top    [snap_row [expr {$r2_bottom - $channels * [dict get $channel_share C1]}]]
set r3_bottom [expr {$r3_top - $record_height}]
set r4_top    [expr {$r3_bottom - $back_gap}]
set r4_bottom [expr {$r4_top - $record_height}]
if {$r4_bottom - $bottom < $pin_halo + 2 * $row_height} {
    error "channel C2 has no room: R4 ends [format %.2f [expr {$r4_bottom - $bottom}]] um above the core edge"
}

set spine_left  [expr {$left + $record_width}]
set spine_right [expr {$right - $record_width}]
set spine_width [expr {$spine_right - $spine_left}]

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
# Every macro has its pins on the bottom edge of its master. R0 and MY keep
# them south, MX and R180 turn them north. East macros are mirrored so that
# their supply pins face the west ones across the spine.
proc place_at {inst_name x y orient} {
    set grid 0.005
    place_macro -macro_name $inst_name -location [list [expr {round($x / $grid) * $grid}] [expr {round($y / $grid) * $grid}]] \
        -orientation $orient -exact
    [[ord::get_db_block] findInst $inst_name] setPlacementStatus FIRM
}

lassign $error_banks error0 error1 error2 error3
lassign $histograms  hist0 hist1
place_at $error0 $left $r0_bottom R0
place_at $error1 [expr {$left + $error_width + $macro_spacing}] $r0_bottom R0
place_at $hist0  [expr {$left + 2 * ($error_width + $macro_spacing)}] $r0_bottom R0
place_at $hist1  [expr {$right - 2 * ($error_width + $macro_spacing) - $hist_width}] $r0_bottom MY
place_at $error2 [expr {$right - 2 * $error_width - $macro_spacing}] $r0_bottom MY
place_at $error3 [expr {$right - $error_width}] $r0_bottom MY
set gap_left  [expr {$left + 2 * ($error_width + $macro_spacing) + $hist_width}]
set gap_right [expr {$right - 2 * ($error_width + $macro_spacing) - $hist_width}]

# Every low half lies west and every high half east, so that each arm of a
# channel takes one half of the record write data. With both halves of
# quarter 1 west and of quarter 2 east, 128 write data bits crossed each
# edge of C1 (layout L14).
dict with records {}
set east_x [expr {$right - $record_width}]
place_at $q0_lo $left    $r1_bottom MX
place_at $q0_hi $east_x  $r1_bottom R180
place_at $q1_lo $left    $r2_bottom R0
place_at $q1_hi $east_x  $r2_bottom MY
place_at $q2_lo $left    $r3_bottom MX
place_at $q2_hi $east_x  $r3_bottom R180
place_at $q3_lo $left    $r4_bottom R0
place_at $q3_hi $east_x  $r4_bottom MY

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The macros' wells reach their edges and every row holds at least filler
# cells, whose NWell reaches past the row. Rows therefore stop where the
# widest of the well rules is met, even under a blockage. Row pieces shorter
# than the TopMetal1 pitch would get rails with no strap.
set well_clearance [tcl::mathfunc::max {*}[dict values $well_rules]]
set row_halo_x     [expr {max($side_halo, $well_clearance + $nwell_overhang_x)}]
set row_halo_y     [expr {max($side_halo, $well_clearance + $nwell_overhang_y)}]
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width 64

# A hard blockage covers each macro's pin halo and a thin ring on its other
# edges, the back gaps, and the pockets above the shorter error banks.
proc keep_out {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDefUnits]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {int(round($x1 * $dbu))}] [expr {int(round($y1 * $dbu))}] \
        [expr {int(round($x2 * $dbu))}] [expr {int(round($y2 * $dbu))}]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set y1 [expr {double([$box yMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    set y2 [expr {double([$box yMax]) / $dbu}]
    set south [expr {[$inst getOrient] in {R0 MY}}]
    set below [expr {$south ? $pin_halo : $side_halo}]
    set above [expr {$south ? $side_halo : $pin_halo}]
    keep_out [expr {max($left, $x1 - $side_halo)}] [expr {max($bottom, $y1 - $below)}] \
             [expr {min($right, $x2 + $side_halo)}] [expr {min($top, $y2 + $above)}]
}
keep_out $left $r2_top $spine_left $r1_bottom
keep_out $spine_right $r2_top $right $r1_bottom
keep_out $left $r4_top $spine_left $r3_bottom
keep_out $spine_right $r4_top $right $r3_bottom
keep_out $left [expr {$r0_bottom + $error_height}] [expr {$left + 2 * $error_width + $macro_spacing}] $top
keep_out [expr {$right - 2 * $error_width - $macro_spacing}] [expr {$r0_bottom + $error_height}] $right $top

# ----------------------------------------------------------------------------
# Read registers at their macros
# ----------------------------------------------------------------------------
# Every read data pin feeds a read register at the macro. Left free, the
# placer drew some of them across a bank row towards their loads, and their
# data and clock nets then crossed the row where no buffer can stand. Each
# strip of three rows is closed to other cells and about half filled.
set read_depth 11.34
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^g_record\\?\[(\d)\\?\]\.u_(lo|hi)\.} $name -> quarter half]} {
        set pattern "^g_record\\\\?\\\[$quarter\\\\?\\\]\\.${half}_rd\\\\?\\\["
    } elseif {[regexp {^g_(error|hist)\\?\[(\d)\\?\]\.} $name -> kind bank]} {
        set pattern "^g_${kind}\\\\?\\\[$bank\\\\?\\\]\\.(bank|a|b)_rd\\\\?\\\["
    } else {
        error "no read registers known for macro $name"
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    if {[$inst getOrient] in {R0 MY}} {
        set y2 [expr {[$box yMin] - int($pin_halo * $dbu)}]
        set y1 [expr {$y2 - int($read_depth * $dbu)}]
    } else {
        set y1 [expr {[$box yMax] + int($pin_halo * $dbu)}]
        set y2 [expr {$y1 + int($read_depth * $dbu)}]
    }
    set region_name [string map {\\ "" [ _ ] _ . _} $name]_read
    set region [odb::dbRegion_create $block $region_name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $region_name]
    set members 0
    foreach cell [$block getInsts] {
        if {[regexp $pattern [$cell getName]]} {
            $group addInst $cell
            incr members
        }
    }
    if {$members == 0} { error "no read registers found for macro $name" }
    puts "read registers: $members of $name in [format {%.1f %.1f %.1f %.1f} [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Samples enter at the west end of C0, the update and core clock leave and
# enter at the west end of C1, the template load in the middle of the south
# edge, the AHB-Lite slave through the R0 gap and the test ports at the east
# end of C1.
set c0_span [format "%.2f-%.2f" [expr {$r1_top + $pin_halo}] [expr {$r0_bottom - $pin_halo}]]
set c1_span [format "%.2f-%.2f" [expr {$r3_top + $pin_halo}] [expr {$r2_bottom - $pin_halo}]]
set spine_span [format "%.2f-%.2f" $spine_left $spine_right]
set gap_span [format "%.2f-%.2f" [expr {$gap_left + $side_halo}] [expr {$gap_right - $side_halo}]]

set sample_pins   {core_rst_n smp_valid smp_ready smp_data[*]}
set update_pins   {core_clk upd_valid upd_ready upd_param[*] upd_scale[*] upd_residual[*]}
set template_pins {tpl_valid tpl_ready tpl_data[*]}
set ahb_pins      {ahb_clk ahb_rst_n hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*] hreadyout hresp hrdata[*]}
set test_pins     {test_mode scan_en scan_in[*] scan_out[*]}

set_io_pin_constraint -pin_names $sample_pins   -region left:$c0_span
set_io_pin_constraint -pin_names $update_pins   -region left:$c1_span
set_io_pin_constraint -pin_names $template_pins -region bottom:$spine_span
set_io_pin_constraint -pin_names $ahb_pins      -region top:$gap_span
set_io_pin_constraint -pin_names $test_pins     -region right:$c1_span
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pdn.tcl]

# ----------------------------------------------------------------------------
# Routing over the macro rows and in the margins
# ----------------------------------------------------------------------------
# The record banks leave gaps in their Metal2 and Metal4 obstructions, and
# the die margins hold a few tracks beside the macros. Nets that crossed a
# record row there, or ran round the top row in the margins, went up to
# 3.8 mm with no room for a buffer (1.9 ns of slew on layout L9, 1.28 ns on
# L10). Closing these layers makes estimates, repairs and the routers take
# the spine and the R0 gap. Metal5 stays open over the banks for horizontal
# wires, and the pin edge of each bank stays open for pin access.
proc close_layers {layers x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    foreach layer $layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {int(round($x1 * $dbu))}] [expr {int(round($y1 * $dbu))}] \
            [expr {int(round($x2 * $dbu))}] [expr {int(round($y2 * $dbu))}]
    }
}
set vertical   {Metal2 Metal4}
set all_layers {Metal2 Metal3 Metal4 Metal5}
set pin_access 2.0
foreach name [dict values $records] {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set y1 [expr {double([$box yMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    set y2 [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] in {R0 MY}} {
        set y1 [expr {$y1 + $pin_access}]
    } else {
        set y2 [expr {$y2 - $pin_access}]
    }
    close_layers $vertical $x1 $y1 $x2 $y2
}
foreach {row_bottom row_top} [list $r2_bottom $r1_top $r4_bottom $r3_top $r0_bottom $top] {
    close_layers $vertical 0 $row_bottom $left $row_top
    close_layers $vertical $right $row_bottom $die_width $row_top
}
close_layers $all_layers 0 $top $gap_left $die_height
close_layers $all_layers $gap_right $top $die_width $die_height

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set regions [open $build_dir/2_floorplan_regions.tcl w]
puts $regions "# generated by flow/floorplan.tcl: regions of the floorplan in um"
puts $regions [list set std_area $std_area]
puts $regions [list set macro_area $macro_area]
puts $regions [list set start_utilization $start_utilization]
puts $regions [list set die [list 0 0 $die_width $die_height]]
puts $regions [list set core [list $left $bottom $right $top]]
puts $regions [list set region(spine_north) [list $spine_left $r2_bottom $spine_right $r1_top]]
puts $regions [list set region(spine_south) [list $spine_left $r4_bottom $spine_right $r3_top]]
puts $regions [list set region(C0) [list $left $r1_top $right $r0_bottom]]
puts $regions [list set region(C1) [list $left $r3_top $right $r2_bottom]]
puts $regions [list set region(C2) [list $left $bottom $right $r4_bottom]]
puts $regions [list set region(R0_gap) [list $gap_left $r0_bottom $gap_right $top]]
close $regions

puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "standard cells %.0f um2, macros %.0f um2, starting utilization %.1f%%" \
    $std_area $macro_area [expr {100.0 * $std_area / ($core_width * $core_height - $macro_area)}]]
puts [format "channels C0 %.2f, C1 %.2f, C2 %.2f um; spine %.2f um; R0 gap %.2f um" \
    [expr {$r0_bottom - $r1_top}] [expr {$r2_bottom - $r3_top}] [expr {$r4_bottom - $bottom}] $spine_width [expr {$gap_right - $gap_left}]]

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
