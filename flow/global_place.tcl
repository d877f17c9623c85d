# ============================================================================
# global_place.tcl : global placement and scan stitching
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_floorplan.odb
read_sdc $sdc_dir/func.sdc
source [file join [file dirname [info script]] parasitics.tcl]
set_dont_use $dont_use_cells

# The timing-driven mode buffers the two tie nets, which hold the reset pins
# of every unreset register high, into trees that cross the macro rows. They
# stay whole here and get a tie cell per load in detailed placement.
set tie_nets [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_tie*"] -filter "direction == output"]]
set_dont_touch $tie_nets

# The routability stage may raise the target density; it is held to the
# region budget of 65%, which the R0 gap passed (65.8% at start) without it.
global_placement -density $place_density -timing_driven -routability_max_density $place_density
source [file join [file dirname [info script]] bank_crossings.tcl]
if {$read_registers_at_pins} {
    source [file join [file dirname [info script]] read_registers.tcl]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] spare_cells.tcl]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_stitch.tcl]

write_db  $build_dir/3_1_global_place.odb
write_def $build_dir/3_1_global_place.def
write_verilog $build_dir/3_1_global_place.v
