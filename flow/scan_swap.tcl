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
