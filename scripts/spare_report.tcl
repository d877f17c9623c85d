# ============================================================================
# spare_report.tcl : spare cells by cluster, with each flop's leaf and chain
# ============================================================================
# Fails where a spare gate input is not on a tie cell of its own cluster,
# where a spare output drives anything but a scan input, where a spare
# flop's clock passes a clock gate or its data and reset are not tied, or
# where a spare flop is on no scan chain.

source [file join [file dirname [info script]] .. flow setup.tcl]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/6_final.def"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/spare_report.txt"}]
read_def $def_file

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures 0
set out [open $report_file w]

proc fail {message} {
    puts $::out "FAIL $message"
    puts "FAIL $message"
    incr ::failures
}

proc cluster_of {name} {
    regsub {_(inv|nand2|nor2|a21oi|o21ai|xor2|mux2|buf|flop|tie|antenna).*$} [string range $name 6 end] "" cluster
    return $cluster
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set counts [dict create]
set area   [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [$inst getMaster]
    set cluster [cluster_of $name]
    dict incr counts "$cluster [$master getName]"
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict exists $area $cluster]} {
        dict set area $cluster [expr {[dict get $area $cluster] + $cell_area}]
    } else {
        dict set area $cluster $cell_area
    }

    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![string match *flop* $name]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                if {![string match *antenna* $name]} { fail "$name/[[$iterm getMTerm] getName] is open" }
                continue
            }
            set driver [driver_of $net]
            set source [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
            if {![string match spare_${cluster}_tie* $source]} {
                fail "$name/[[$iterm getMTerm] getName] is on [$net getName], not a tie cell of cluster $cluster"
            }
        }
        if {[$iterm isOutputSignal] && ![string match *_tie* $name] && ![string match *flop* $name]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                set pin [[$load getMTerm] getName]
                if {$pin ne "SCD"} { fail "$name drives [[$load getInst] getName]/$pin" }
            }
            foreach bterm [$net getBTerms] {
                if {![string match scan_out* [$bterm getName]]} { fail "$name drives port [$bterm getName]" }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Spare flops: clock leaf, path to the port, chain and place in it
# ----------------------------------------------------------------------------
# The chain is traced back along the scan inputs, and through the hold
# buffers on it, to its scan_in port. The position counts flops.
proc chain_of {inst} {
    set steps 0
    set current $inst
    for {set hops 0} {$hops < 20000} {incr hops} {
        set input [$current findITerm SCD]
        if {$input ne "NULL"} {
            incr steps
        } else {
            set input [$current findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list "" $steps] }
        set net [$input getNet]
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $steps] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [list "" $steps] }
        set current [$driver getInst]
    }
    return [list "" $steps]
}

proc clock_path {iterm} {
    set net [$iterm getNet]
    set path {}
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $path] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [list "" $path] }
        set inst [$driver getInst]
        lappend path [[$inst getMaster] getName]
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} { return [list "" $path] }
        set net [$input getNet]
    }
    return [list "" $path]
}

puts $out [format "%-36s %-22s %-10s %-8s %-12s %s" flop leaf clock gates chain position]
set flop_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_*_flop_* $name]} continue
    incr flop_count
    set clock_iterm [$inst findITerm CLK]
    set leaf [expr {[$clock_iterm getNet] eq "NULL" ? "none" : [[$clock_iterm getNet] getName]}]
    lassign [clock_path $clock_iterm] port path
    set gates [llength [lsearch -all -glob $path *gcp*]]
    regexp {flop_(\w+_clk)_} $name -> wanted
    if {$port ne $wanted} { fail "$name is clocked from '$port', not $wanted" }
    if {$gates} { fail "$name is clocked through $gates clock gates" }
    lassign [chain_of $inst] chain position
    if {![string match scan_in* $chain]} { fail "$name is on no scan chain" }
    foreach pin {D RESET_B} {
        set net [[$inst findITerm $pin] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
        set source [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
        if {![string match spare_*_tie* $source]} {
            fail "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie cell"
        }
    }
    puts $out [format "%-36s %-22s %-10s %-8d %-12s %d" $name $leaf $port $gates $chain $position]
}

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------
puts $out ""
puts $out [format "%-16s %-20s %5s" cluster master count]
set total 0
dict for {key count} $counts {
    puts $out [format "%-16s %-20s %5d" {*}$key $count]
    incr total $count
}
set total_area 0.0
dict for {cluster value} $area { set total_area [expr {$total_area + $value}] }
puts $out [format "spare cells: %d in %d clusters, %d flops, %.1f um2" $total [dict size $area] $flop_count $total_area]
puts [format "spare cells: %d in %d clusters, %d flops, %.1f um2" $total [dict size $area] $flop_count $total_area]
close $out
if {$failures} { error "$failures spare cell checks failed" }
puts "spare report: every check passed"
