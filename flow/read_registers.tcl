# ============================================================================
# read_registers.tcl : each SRAM read register under its data output pin
# ============================================================================
# The floorplan closes a strip of three rows along each SRAM's pin edge to
# all but its read registers, but within the strip the placer draws each
# register towards its loads: on the record banks, 784 um wide, a register
# stood up to 755 um from its data output pin. Where read_registers_at_pins
# (flow/setup.tcl) is 1, each read register moves after global
# placement to the x of its data output pin, at the middle of its strip, and
# detailed placement legalizes it within the strip. The wire from the SRAM
# to its read register, on the read path that starts at the SRAM clock,
# becomes short; the register's own output has the whole cycle for the wire
# to its loads. scripts/sram_paths.tcl reports the longest distance from a
# data output pin to its register.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The read register behind a data output pin, through buffers and inverters
# that the timing-driven global placement may have put in between; the
# buffers are listed in ::path_buffers and the inverters in ::path_inverters
proc read_register_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal]} continue
            set inst [$sink getInst]
            set group [$inst getGroup]
            if {$group ne "NULL" && [string match *_read [$group getName]]} { return $inst }
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                lappend [expr {[string match sg13g2_buf_* $master] ? "::path_buffers" : "::path_inverters"}] $inst
                foreach out [$inst getITerms] { if {[$out isOutputSignal]} { set next [$out getNet] } }
            }
        }
        set net $next
    }
    return "NULL"
}

set moved 0
set missing 0
set ::path_buffers {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set region_name [string map {\\ "" [ _ ] _ . _} [$macro getName]]_read
    set strip_region [$block findRegion $region_name]
    if {$strip_region eq "NULL"} { error "no read register strip $region_name" }
    set strip [lindex [$strip_region getBoundaries] 0]
    set strip_y [expr {([$strip yMin] + [$strip yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads 0
        foreach sink [[$iterm getNet] getITerms] { if {![$sink isOutputSignal]} { incr loads } }
        if {$loads == 0} continue
        set ::path_inverters {}
        set register [read_register_of $iterm]
        if {$register eq "NULL"} { incr missing; continue }
        lassign [$iterm getAvgXY] found pin_x pin_y
        # An inverter on the way stands at the pin, outside the strip, and
        # detailed placement puts it at the nearest free site.
        foreach inverter $::path_inverters {
            $inverter setLocation [expr {$pin_x - [[$inverter getMaster] getWidth] / 2}] [lindex [$inverter getLocation] 1]
        }
        set width [[$register getMaster] getWidth]
        set height [[$register getMaster] getHeight]
        set x [expr {max([$strip xMin], min([$strip xMax] - $width, $pin_x - $width / 2))}]
        $register setLocation $x [expr {$strip_y - $height / 2}]
        incr moved
    }
}
if {$missing} { error "$missing SRAM data outputs without a read register in their strip" }

# The buffers that the long wires to the registers' old places needed go.
set path_buffers [lsort -unique $::path_buffers]
if {[llength $path_buffers]} {
    remove_buffers [lmap inst $path_buffers { get_cells [$inst getName] }]
}
puts "read registers: $moved moved under their data output pins, [llength $path_buffers] buffers before them removed"
