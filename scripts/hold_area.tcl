# ============================================================================
# hold_area.tcl : hold-buffer area against the cell area
# ============================================================================
# Hold repair names its buffers hold*. The cell area leaves out fill cells
# and antenna diodes. HOLD_LIMIT sets the share, 0.10 by default.

source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $build_dir/6_final.odb

set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 0.10}]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_antenna* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}

set share [expr {$hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.0f um2 of %.0f um2 cell area, %.2f%% against a limit of %.2f%%" \
    $hold_cells $hold_area $cell_area [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
    puts "hold-buffer area over its limit"
    exit 1
}
