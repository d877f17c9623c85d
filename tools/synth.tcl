# ============================================================================
# synth.tcl : gatesyn synthesis of the aligner block
# ============================================================================
# gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR [TOP]

lassign $argv file_list sdc out_dir top
if {$top eq ""} { set top aligner }
file mkdir $out_dir

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib   $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib   $kit/sg13g2_sram/lib
set macros     {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count 4
read_liberty $cell_lib
foreach macro $macros {
    read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops come from the swap after the floorplan and delay cells only
# from hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp}

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------
# Registers stay one for one with the RTL, so that the logic check and the
# equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# ----------------------------------------------------------------------------
# Clock gates on register enables
# ----------------------------------------------------------------------------
# Enables become the kit's clock gate with a test pin, chosen from the
# enables' structure alone (no activity is read). At most 8 bits stand
# behind one gate, the fanout limit; the layout puts a buffer between each
# gate and its registers. At least 3 bits, since a gate and its buffer
# (45.4 um2) cost more than the multiplexers of two bits (36.3 um2).
# Kept on their multiplexers: the reset synchronizers and the other
# synchronizers, the AHB-to-core bridge, and the registers that the
# revision 2 metal patch finds by their input cones and loads.
set gated_cell sg13g2_slgcp_1
set_clock_gating -cells $gated_cell -min_bits 3 -max_bits 8 \
    -except {u_core_reset.* u_ahb_regs.u_slave.u_core_reset_sync.* u_ahb_regs.u_slave.u_core_up_sync.*
             u_ahb_regs.u_slave.u_ack_sync.* u_ahb_regs.u_bridge.* u_ahb_regs.u_registers.singular
             u_ahb_regs.u_slave.hrdata* u_median_scale.scale_work*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set sources {}
set list_dir [file dirname $file_list]
foreach line [split [read [set channel [open $file_list]]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[file pathtype $line] eq "relative" && ![file exists $line]} { set line [file join $list_dir $line] }
    lappend sources $line
}
close $channel
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages
write_netlist $out_dir/1_synth.v
# Hints of the gated registers for the equivalence job, stages included.
write_hints $out_dir/hints
write_register_record $out_dir/1_synth_registers.tsv
report_results              > $out_dir/synth_results.txt
report_cell_usage           > $out_dir/synth_cells.txt
report_design_area          > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_wns                  > $out_dir/synth_wns.txt
report_tns                  >> $out_dir/synth_wns.txt
