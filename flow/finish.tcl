# ============================================================================
# finish.tcl : final database, DEF and netlist of the routed block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_2_repaired.odb
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
source [file join [file dirname [info script]] parasitics.tcl]

# Fill cells and antenna diodes join the supply nets.
# The repair after routing moves and removes cells among the fill cells, and
# a site left empty breaks the NWell notch rule (NW.b), so the gaps are
# filled again.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/6_antenna.rpt

# The DEF is written before any extraction, which drops the router's
# patches.
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_power.v
