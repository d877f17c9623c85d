# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================
# The scan enable reaches every SCE pin now. The SCD pins stay open until the
# chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet $scan_en_port]
if {$scan_enable eq "NULL"} {
    error "no net on the scan enable port $scan_en_port"
}

# The scan twin has two more pins, so each flop is made anew with its own
# name and nets rather than swapped in place.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_pairs $master_name]} continue
    set scan_master [$db findMaster [dict get $scan_pairs $master_name]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && ![string match *gcp* [$master getName]]} {
        puts "plain flop left: [$inst getName] ([$master getName])"
        incr plain
    }
}
puts "scan swap: $swapped flops, $plain left plain"
if {$plain} { error "flops without a scan twin" }

# ----------------------------------------------------------------------------
# Test pins of the clock gates
# ----------------------------------------------------------------------------
# Synthesis ties the test pin of the gates that it infers on register enables.
# In shift every gate must pass the clock, so each test pin goes to the scan
# enable, as the gates of the RTL already do.
set gates_moved 0
set gates_total 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    incr gates_total
    set test_pin [$inst findITerm SCE]
    if {[$test_pin getNet] ne $scan_enable} {
        if {[$test_pin getNet] ne "NULL"} { $test_pin disconnect }
        $test_pin connect $scan_enable
        incr gates_moved
    }
}
# Tie cells left without a load go.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] > 1} { set loaded 1 }
    }
    if {!$loaded} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} { $iterm disconnect; if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net } }
        }
        odb::dbInst_destroy $inst
    }
}
puts "clock gate test pins: $gates_moved of $gates_total moved to $scan_en_port"
