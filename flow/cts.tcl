# ============================================================================
# cts.tcl : clock trees, macro early tap and timing repair
# ============================================================================

set timing_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place.odb
read_sdc $sdc_dir/func.sdc
source [file join [file dirname [info script]] parasitics.tcl]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too. The skew bound keeps the
# builder from trading skew for slack, which left 0.7 ns of skew in a trial.
# The builder keeps back about 170 ps for legalizing and routing, so a bound
# of 50 ps gives the tightest tree it can build (0.10 ns of register skew on
# layout L9, against 0.14 ns at 150 ps). The builder's own leaf slew aim of
# 84 ps took 13 to 16 levels to the registers. Leaves aimed at 0.15 ns, far
# inside the 1.0 ns limit, took 11 to 14 and 0.17 ns less insertion delay,
# with 0.251 ns of register skew on global routes against 0.274 ns.
set tree_args {-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8}
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.05 -max_slew 0.15}
if {$tree_method eq "gate"} {
    # The structure behind the enable gates is the flow's own
    # (flow/gate_structure.tcl). The builder then builds the trees of the
    # gates whose registers lie too far apart for one buffer, those of the
    # RTL's gates, and the top tree last, so that each is balanced with the
    # delay behind its loads counted in. The cells of each earlier tree keep
    # their sizes while the later ones are built: the builder would
    # otherwise size them up to speed the latest branches, and a trial left
    # 507 of the RTL gates' buffers at the largest size (run R36).
    #
    # Settings of this structure, from the trials of run R36, each judged
    # at the clock stage and on the routed trial's workload power:
    #   - sg13g2_buf_2 joins the cells of every tree: a leaf of 8 registers
    #     within 60 to 80 um needs no more, and it halves the leaves'
    #     internal power;
    #   - the trees behind gates start from sg13g2_buf_8, not the port's
    #     sg13g2_buf_16;
    #   - the top tree's leaves take sinks within 80 um, as its sinks are
    #     the sparse ungated registers and the gates' clock inputs;
    #   - the builder's skew bound is 0.15 ns: the routed balance
    #     (flow/clock_balance.tcl, window 0.15 ns) ends at the register skew
    #     anyway, since extraction read 0.55 to 0.70 ns before it in every
    #     trial, and a tighter bound only pads the every-cycle top tree.
    set tree_args [dict merge $tree_args {-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -max_skew 0.15}]
    source [file join [file dirname [info script]] gate_structure.tcl]
    set kept_cells {}
    foreach nets [list $gate_tree_nets $gate_tree_nets_late] {
        if {![llength $nets]} continue
        clock_tree_synthesis {*}[dict replace $tree_args -root_buf sg13g2_buf_8] \
            -clk_nets [get_nets [lmap net $nets { $net getName }]]
        set kept_cells {}
        foreach inst [$block getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm A] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend kept_cells [$inst getName] }
        }
        set_dont_touch [get_cells $kept_cells]
    }
    set port_nets {}
    foreach port {core_clk ahb_clk} {
        lappend port_nets [[[$block findBTerm $port] getNet] getName]
    }
    clock_tree_synthesis {*}[dict replace $tree_args -sink_clustering_max_diameter 80] -clk_nets [get_nets $port_nets]
    if {[llength $kept_cells]} { unset_dont_touch [get_cells $kept_cells] }
} else {
    clock_tree_synthesis {*}$tree_args
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean register arrival.
if {$tree_method eq "builder"} {
    source [file join [file dirname [info script]] gated_buffers.tcl]
}

set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro early tap
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] macro_tap.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold into the SRAMs needs 0.1 ns in hand, and hold is repaired at both
# corners at once.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

write_db  $build_dir/4_1_cts.odb
write_def $build_dir/4_1_cts.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -digits 3 > $build_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $build_dir/4_cts_hold.rpt
report_clock_skew > $build_dir/4_cts_skew.rpt
