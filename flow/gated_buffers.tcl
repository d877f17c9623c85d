# ============================================================================
# gated_buffers.tcl : a buffer behind each clock gate that has no tree
# ============================================================================
# The tree builder may leave the net of a clock gate with eight registers or
# fewer without a tree, so that the gate drives them itself. A gate of drive 1
# then breaks the clock-pin slew of 150 ps at typical once its registers
# spread over some 100 um. Each such net gets a buffer at the centre of its
# registers.

set gated_buffer_cell sg13g2_buf_4
set block [ord::get_db_block]
set buffered 0
set with_tree 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { error "clock gate [$inst getName] drives nothing" }
    set loads {}
    set tree 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![$master isBlock]} { set tree 1 }
        lappend loads $iterm
    }
    if {$tree} { incr with_tree; continue }
    set sx 0.0
    set sy 0.0
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        set sx [expr {$sx + [$box xCenter]}]
        set sy [expr {$sy + [$box yCenter]}]
    }
    set dbu [$block getDefUnits]
    set x [expr {$sx / [llength $loads] / $dbu}]
    set y [expr {$sy / [llength $loads] / $dbu}]
    set name [string map {$ _ . _ [ _ ] _} [$inst getName]]
    insert_buffer -buffer_cell $gated_buffer_cell -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name ${name}_gbuf -net_name ${name}_gclk
    incr buffered
}
puts "gated clock nets: $buffered buffered, $with_tree with a tree"
