# ============================================================================
# views_check_lef.tcl : abstract LEF placed as a macro in a test die
# ============================================================================
# The kit's technology LEF and the abstract (VIEW_LEF, default the view in
# BUILD_DIR/views) are read into a die of their own with the block placed as
# a macro. Every signal pin must lie on its planned edge on a layer of that
# edge's direction, the supplies on TopMetal1, and Metal1 to TopMetal1 must
# be blocked over the whole outline while TopMetal2 stays free.

set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set view_lef [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$views_dir/aligner.lef"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef

read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
read_lef $view_lef
read_verilog $views_dir/check/wrapper.v
link_design aligner_wrapper

set failures {}
proc fail {text} { lappend ::failures $text }

# ----------------------------------------------------------------------------
# Test die
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set inst [$block findInst u_block]
set master [$inst getMaster]
set width  [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set margin 40.0
set core_space 10.0

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $core_space $core_space [expr {$width + 2 * $margin - $core_space}] [expr {$height + 2 * $margin - $core_space}]]
$inst setOrigin [expr {round($margin * $units)}] [expr {round($margin * $units)}]
$inst setOrient R0
$inst setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
if {[$master getType] ne "BLOCK"} { fail "[$master getName] is of class [$master getType], not BLOCK" }

set def_file [open $build_dir/6_final.def]
set die_line ""
while {[gets $def_file line] >= 0} {
    if {[regexp {^DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die_line $line
        break
    }
}
close $def_file
if {$die_line eq ""} {
    fail "no DIEAREA in $build_dir/6_final.def"
} elseif {[$master getWidth] != $x1 - $x0 || [$master getHeight] != $y1 - $y0} {
    fail [format "abstract is %.2f x %.2f um, the routed block %.2f x %.2f um" \
        $width $height [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
}

set box [$inst getBBox]
set left   [$box xMin]
set bottom [$box yMin]
set right  [$box xMax]
set top    [$box yMax]
set die [$block getDieArea]
if {$left < [$die xMin] || $bottom < [$die yMin] || $right > [$die xMax] || $top > [$die yMax]} {
    fail "the placed block leaves the test die"
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
# Planned edges of the pin groups
set planned_edges {
    west  {core_clk core_rst_n smp_* upd_*}
    south {tpl_*}
    north {ahb_clk ahb_rst_n h*}
    east  {test_mode scan_en scan_in* scan_out*}
}
set edge_direction {west HORIZONTAL east HORIZONTAL south VERTICAL north VERTICAL}
set signal_layers {Metal2 Metal3 Metal4 Metal5}

proc planned_edge {name} {
    dict for {edge patterns} $::planned_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $edge }
        }
    }
    return ""
}

set pins_by_edge [dict create west 0 south 0 north 0 east 0]
set ports [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]
foreach name $ports {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "port $name has no pin in the abstract"
        continue
    }
    set edge [planned_edge $name]
    if {$edge eq ""} {
        fail "pin $name has no planned edge"
        continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            incr shapes
            set layer [$shape getTechLayer]
            set layer_name [$layer getName]
            set x0 [expr {$left + [$shape xMin]}]
            set y0 [expr {$bottom + [$shape yMin]}]
            set x1 [expr {$left + [$shape xMax]}]
            set y1 [expr {$bottom + [$shape yMax]}]
            set touches [dict create west [expr {$x0 == $left}] east [expr {$x1 == $right}] \
                south [expr {$y0 == $bottom}] north [expr {$y1 == $top}]]
            if {![dict get $touches $edge]} {
                fail [format "pin %s at (%.2f %.2f) does not reach the %s edge" $name \
                    [expr {($x0 - $left) / double($units)}] [expr {($y0 - $bottom) / double($units)}] $edge]
            }
            if {$layer_name ni $signal_layers} {
                fail "pin $name on $layer_name, outside the signal layers $signal_layers"
            } elseif {[$layer getDirection] ne [dict get $edge_direction $edge]} {
                fail "pin $name on $layer_name, a [string tolower [$layer getDirection]] layer, at the $edge edge"
            }
        }
    }
    if {!$shapes} { fail "pin $name has no shape" }
    dict incr pins_by_edge $edge
}

set signal_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    if {[$mterm getName] ni $ports} { fail "pin [$mterm getName] is no port of the netlist" }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
        fail "no $type pin $name"
        continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] { lappend layers [[$shape getTechLayer] getName] }
    }
    if {![llength $layers] || [lsort -unique $layers] ne "TopMetal1"} {
        fail "supply pin $name on [lsort -unique $layers], not on TopMetal1 alone"
    }
    set straps($name) [llength $layers]
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
set covered [dict create]
foreach shape [$master getObstructions] {
    set layer_name [[$shape getTechLayer] getName]
    if {[$shape xMin] <= 0 && [$shape yMin] <= 0 && [$shape xMax] >= [$master getWidth] && [$shape yMax] >= [$master getHeight]} {
        dict set covered $layer_name 1
    }
    if {$layer_name in {TopMetal2 TopVia2}} {
        fail [format "obstruction on %s at (%.2f %.2f) (%.2f %.2f)" $layer_name \
            [expr {[$shape xMin] / double($units)}] [expr {[$shape yMin] / double($units)}] \
            [expr {[$shape xMax] / double($units)}] [expr {[$shape yMax] / double($units)}]]
    }
}
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $covered $layer_name]} { fail "$layer_name is not blocked over the whole outline" }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] in {TopMetal2 TopVia2}} {
                fail "pin [$mterm getName] has a shape on [[$shape getTechLayer] getName]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts [format "abstract %s: %.2f x %.2f um, placed at (%.1f %.1f) in a %.2f x %.2f um die" $view_lef \
    $width $height $margin $margin [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts "signal pins: $signal_pins for [llength $ports] ports, by edge: $pins_by_edge"
puts "supply straps on TopMetal1: VDD [expr {[info exists straps(VDD)] ? $straps(VDD) : 0}], VSS [expr {[info exists straps(VSS)] ? $straps(VSS) : 0}]"
puts "blocked over the outline: [lsort [dict keys $covered]]"
foreach failure [lrange $failures 0 39] { puts "FAIL $failure" }
if {[llength $failures] > 40} { puts "FAIL ... [expr {[llength $failures] - 40}] more" }
if {[llength $failures]} {
    puts "FAIL"
    exit 1
}
puts "PASS"
