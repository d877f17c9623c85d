# ============================================================================
# setup.tcl : kit views, settings and paths for every stage
# ============================================================================

set design     aligner
set build_dir  $::env(BUILD_DIR)
set sdc_dir    [file normalize [file join [file dirname [info script]] .. constraints]]
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner     slow_1p08V_125C
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
}

set_thread_count 4

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# The platform's technology LEF holds the via rules that sign-off reads the
# DEF with, so its copy of a view is taken wherever it has one.
proc kit_view {folder name} {
    set platform_copy $::platform/$folder/$name
    if {[file exists $platform_copy]} { return $platform_copy }
    set kit_folder [expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $::kit/$kit_folder/$folder/$name
}

read_lef [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach master $macro_masters {
    read_lef [kit_view lef $master.lef]
}

# The clock tree and routing stages set timing_corners to time hold at the
# fast corner too. The slow corner comes first and stays the default.
if {[info exists ::timing_corners]} {
    define_corners {*}[dict keys $::timing_corners]
    dict for {name libraries} $::timing_corners {
        lassign $libraries cell_corner macro_corner
        read_liberty -corner $name [kit_view lib sg13g2_stdcell_$cell_corner.lib]
        foreach master $macro_masters {
            read_liberty -corner $name [kit_view lib ${master}_$macro_corner.lib]
        }
    }
} else {
    read_liberty [kit_view lib sg13g2_stdcell_$corner.lib]
    foreach master $macro_masters {
        read_liberty [kit_view lib ${master}_$corner.lib]
    }
}

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
# Speed grade: 115 for A0, A1 and B, 130 for the 130 MHz grade. The grade
# sets the core period (constraints/aligner.sdc) and the SRAM clock advance.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "115"}]

# SRAM clock advance at the slow corner: how far each SRAM clock pin leads
# the mean register arrival of core_clk. The tap step (macro_tap.tcl), the
# routed retap step (macro_retap.tcl) and the project's check
# (scripts/clock_tree.tcl) read it. The grade keeps 0.5 ns: with its read
# registers under their data output pins the read paths met 7.692 ns by
# +0.215 ns at placement before any advance (Block Specification, section
# 6.1, gives the derivation).
set macro_advance [dict get {115 0.5 130 0.5} $grade]

# Each SRAM read register placed under its data output pin
# (flow/read_registers.tcl), in the grade; A0 keeps its placement.
set read_registers_at_pins [dict get {115 0 130 1} $grade]

# Clock structure behind the enable gates (Block Specification, section
# 6.2): "builder" lets the tree builder build a tree on every gated net
# (A0, A1 and B); "gate" chooses it from the netlist and placement
# (flow/gate_structure.tcl) and gives the builder only the top tree and the
# RTL gates' nets (the grade). TREE sets it for a trial of A0.
set tree_method [dict get {115 builder 130 gate} $grade]
if {[info exists ::env(TREE)] && $::env(TREE) ne ""} { set tree_method $::env(TREE) }
if {$tree_method ni {builder gate}} { error "unknown tree method $tree_method" }
# The routed balance (flow/clock_balance.tcl) delays an early gated branch
# behind its gate with the flow's structure, ahead of it with the builder's.
set balance_behind_gates [expr {$tree_method eq "gate"}]

# Floorplan
# Outline of release 1.3 (Block Specification, section 7.1), derived from the
# netlist with clock gates on register enables: 4,410 sites by 373 rows, which
# gives a starting utilization of 56.0% for that netlist.
set core_width         2116.80
set core_height        1409.94
set core_margin_x      10.08
set core_margin_y      11.34
set min_utilization    0.56
set pin_halo           6.0
set side_halo          1.0
set back_gap           3.78
set macro_spacing      4.8

# PWell widths between wells of different nets (NW.b1, NBL.d, NBL.c), and
# how far a cell's NWell reaches past its outline at the side and at the top
set well_rules         {NW.b1 1.8 NBL.d 2.2 NBL.c 3.2}
set nwell_overhang_x   0.24
set nwell_overhang_y   0.39

# Routing layers
set signal_layers      Metal2-Metal5
set clock_layers       Metal2-Metal5

# Placement
set place_density      0.65
set dont_use_cells     {sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dl?r* sg13g2_dl?q_1}

# Scan
set scan_en_port       scan_en
set core_chains        7
set scan_pairs {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# First stages of the data and reset synchronizers, by register name
set sync_first_stage {sync\.stage\$|\.stage\\?\[0\\?\]\$}
