# ============================================================================
# clock_balance.tcl : core clock register arrivals evened on extracted wires
# ============================================================================
# The tree is balanced on placement estimates, which read the long nets of
# the gated branches short and the short nets of the ungated ones long
# (0.087 ns of register skew estimated, 0.239 ns extracted on layout L14).
# On the routed wires every branch whose registers all arrive early gets
# one buffer ahead of it, as high in the tree as the branch allows. The
# buffer's delay is taken at its most, so that no register passes the
# latest. Stronger drivers on the latest leaves loaded their parents and
# made those later (layout L14). The edits are placed and routed in
# place.

set balance_window  0.15
set balance_buffer  sg13g2_buf_2
set buffer_delay    0.15
set block           [ord::get_db_block]
source [file join [file dirname [info script]] .. tools route_edits.tcl]

# A second pass may delay a branch behind a buffer of the first.
set earlier_cells [get_cells -quiet clock_balance_*]
if {[llength $earlier_cells]} {
    unset_dont_touch $earlier_cells
}

proc balance_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc balance_output {inst} {
    foreach name {X GCLK Y} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

proc balance_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Tree of core_clk with the register arrivals under each cell
# ----------------------------------------------------------------------------
# Returns {min max} of the register arrivals under net, and fills the
# arrays ::branch_low, ::branch_high and ::branch_children by cell name. SRAM chains are left
# out, since flow/macro_retap.tcl tunes them after this.
proc balance_walk {net} {
    set low 1e9
    set high -1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match sg13g2_*df* [$master getName]]} {
            set arrival [get_property [balance_pin $iterm] arrival_max_rise]
            set low  [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
            lappend ::registers $arrival
            continue
        }
        if {[string first _clock_ [$inst getName]] >= 0} continue
        set output [balance_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lassign [balance_walk [$output getNet]] child_low child_high
        if {$child_low > $child_high} continue
        set ::branch_low([$inst getName]) $child_low
        set ::branch_high([$inst getName]) $child_high
        lappend ::branch_children([$net getName]) [$inst getName]
        set low  [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
    }
    list $low $high
}

# Buffer between the net above a cell and the cell's clock input; in the
# grade (balance_behind_gates), a clock gate's delay goes behind it instead,
# between its output and its loads, where it switches only while the gate
# is open.
proc balance_delay {inst_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$::balance_behind_gates && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        balance_delay_behind $inst
        return
    }
    set input [balance_input $inst]
    set above [$input getNet]
    set number 0
    while {[$block findInst clock_balance_$number] ne "NULL"} { incr number }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_buffer] clock_balance_$number]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_balance_${number}_out]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $above
    lappend ::balance_cells clock_balance_$number
}

proc balance_delay_behind {gate} {
    set block [ord::get_db_block]
    set output [$gate findITerm GCLK]
    set gated [$output getNet]
    set number 0
    while {[$block findInst clock_balance_$number] ne "NULL"} { incr number }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_buffer] clock_balance_$number]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_balance_${number}_out]
    $net setSigType CLOCK
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $gated
    lappend ::balance_cells clock_balance_$number
}

# Branches that can take a buffer: all registers early, none pushed past
# the latest. The search stops at the first cell that qualifies.
proc balance_early {net target latest} {
    set count 0
    if {![info exists ::branch_children([$net getName])]} { return 0 }
    foreach name $::branch_children([$net getName]) {
        if {$::branch_low($name) >= $target} continue
        if {$::branch_high($name) + $::buffer_delay <= $latest} {
            balance_delay $name
            incr count
        } else {
            set inst [[ord::get_db_block] findInst $name]
            incr count [balance_early [[balance_output $inst] getNet] $target $latest]
        }
    }
    return $count
}

proc balance_skew {} {
    set ::registers {}
    array unset ::branch_low
    array unset ::branch_high
    array unset ::branch_children
    set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
    lassign [balance_walk $port_net] low high
    list $low $high $port_net
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set balance_cells {}
edits_open
for {set round 0} {$round < 6} {incr round} {
    extract_parasitics -for_timing {*}$extract_args
    lassign [balance_skew] low high port_net
    puts [format "clock balance round %d: %d registers from %.3f to %.3f ns, skew %.3f ns" \
        $round [llength $registers] $low $high [expr {$high - $low}]]
    if {$high - $low <= $balance_window} break

    # Early branches
    set delayed [balance_early $port_net [expr {$high - $balance_window}] $high]
    puts "clock balance round $round: $delayed branches delayed"
    if {!$delayed} break
    puts "clock balance round $round: [edits_route $extract_args]"
}
edits_close
if {[llength $balance_cells] || [llength $earlier_cells]} {
    set_dont_touch [get_cells clock_balance_*]
}
