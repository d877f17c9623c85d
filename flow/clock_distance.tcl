# ============================================================================
# clock_distance.tcl : wire length between two points around the bank rows
# ============================================================================
# Metal2 and Metal4 are closed over the record rows and in the margins
# beside them, so a wire between two points that a row pair separates runs
# through the spine. Estimates read such a tap 690 um from an SRAM that its
# route reached after 2,700 um (layout L16).

source $::build_dir/2_floorplan_regions.tcl
lassign $::region(spine_north) ::spine_left - ::spine_right -

proc clock_distance {x1 y1 x2 y2} {
    set direct [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    foreach rows {spine_north spine_south} {
        lassign $::region($rows) - bottom - top
        if {max($y1, $y2) <= $bottom || min($y1, $y2) >= $top} continue
        if {$x1 >= $::spine_left && $x1 <= $::spine_right && $x2 >= $::spine_left && $x2 <= $::spine_right} continue
        set in1 [expr {min(max($x1, $::spine_left), $::spine_right)}]
        set in2 [expr {min(max($x2, $::spine_left), $::spine_right)}]
        return [expr {abs($x1 - $in1) + abs($in1 - $in2) + abs($in2 - $x2) + abs($y1 - $y2)}]
    }
    return $direct
}
