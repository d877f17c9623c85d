# ============================================================================
# worst_paths.tcl : worst setup or hold paths and their delays
# ============================================================================
# Only the libraries of one corner are loaded, because delays of several
# corners mix in the path search. Synthesis flattens the logic between
# registers, so the units of a path are read from its named cells and nets.
# SPEF names the parasitics that sign-off extracted at CORNER, and REPORT the
# text table, beside which the reStructuredText table is written.

set check        [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "setup"}]
set check_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode         [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set path_count   [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 5}]
set stepping     [expr {[info exists ::env(STEPPING)] ? $::env(STEPPING) : "A"}]
# The 130 MHz grade is built on the B-stepping's rules but is a database of
# its own, and its reports name it.
set grade        [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "115"}]
set database_name [expr {$grade eq "130" ? "130 MHz grade" : "$stepping database"}]

proc fail {message} {
    puts stderr "worst_paths: $message"
    exit 1
}

if {$check ni {setup hold}} { fail "CHECK must be setup or hold, not $check" }
if {$check_corner ni {slow fast}} { fail "CORNER must be slow or fast, not $check_corner" }
if {$mode ni {func shift}} { fail "MODE must be func or shift, not $mode" }
if {![string is integer -strict $path_count] || $path_count < 1} { fail "PATHS must be a positive count, not $path_count" }

set timing_corners [dict create $check_corner [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
} $check_corner]]
set pvt [lindex [dict get $timing_corners $check_corner] 0]

source [file join [file dirname [info script]] .. flow setup.tcl]

set database $build_dir/6_final.odb
if {![file isfile $database]} { fail "no routed database at $database" }
if {![info exists ::env(SPEF)]} { fail "SPEF must name the extracted parasitics of corner $pvt" }
set spef $::env(SPEF)
if {![file isfile $spef] || [file size $spef] == 0} { fail "no parasitics at $spef" }

set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/worst_paths_${check}_${mode}_${check_corner}.txt"}]
set report_rst [file rootname $report].rst
file delete -force $report $report_rst
file mkdir [file dirname $report]

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
# The parasitics come first, so that the port delays of the constraints
# take their reference register from extracted clock arrivals.
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc

# A driver without parasitics would give a path a wire delay of zero, so
# every driver on a reported path must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
    fail "parasitic annotation report not understood"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        dict set unannotated [string map {\\ ""} $name] 1
    }
}
if {[dict size $unannotated] != $unannotated_count + $partial_count} {
    fail "parasitic annotation report lists [dict size $unannotated] drivers, not [expr {$unannotated_count + $partial_count}]"
}

# ----------------------------------------------------------------------------
# Worst paths, one per endpoint
# ----------------------------------------------------------------------------
set delay_type [dict get {setup max hold min} $check]
set candidates {}
foreach path_end [find_timing_paths -path_delay $delay_type -group_path_count $path_count \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend candidates [list [get_property $path_end slack] $path_end]
}
if {[llength $candidates] == 0} { fail "no constrained $check path in mode $mode at corner $pvt" }

set path_ends {}
set seen_endpoints [dict create]
foreach candidate [lsort -real -index 0 $candidates] {
    set path_end [lindex $candidate 1]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $seen_endpoints $endpoint]} continue
    dict set seen_endpoints $endpoint 1
    lappend path_ends $path_end
    if {[llength $path_ends] == $path_count} break
}

# ----------------------------------------------------------------------------
# Delay breakdown
# ----------------------------------------------------------------------------
# A unit is the top-level instance, with its generate index where it has one
# (u_mac_array.g_cell[2]). Repair buffers at the top belong to none.
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} { return "" }
    set unit [lindex $parts 0]
    if {[llength $parts] > 2 && [string match g_* [lindex $parts 1]]} {
        append unit .[lindex $parts 1]
    }
    return $unit
}

proc object_name {pin} {
    if {[get_property $pin is_port]} { return [get_full_name $pin] }
    return [get_full_name [get_property $pin instance]]
}

proc add_unit {units_name name} {
    upvar $units_name units
    set unit [unit_of $name]
    if {$unit ne "" && $unit ni $units} { lappend units $unit }
}

set arrival_property [dict get {setup arrival_max_rise hold arrival_min_rise} $check]
set rows {}
set rank 0
foreach path_end $path_ends {
    incr rank
    set start_pin [get_property $path_end startpoint]
    set end_pin   [get_property $path_end endpoint]
    set start_name [object_name $start_pin]
    set end_name   [object_name $end_pin]
    set start_is_port [get_property $start_pin is_port]
    set end_is_port   [get_property $end_pin is_port]

    # Latencies
    # set_max_delay -ignore_clock_latency leaves both clock paths out, which
    # shows as a capture latency of exactly zero.
    set capture_delay [sta::time_sta_ui [$path_end target_clk_delay]]
    set latency_ignored [expr {[$path_end is_path_delay] && $capture_delay == 0.0}]
    set launch  ""
    set capture ""
    if {!$start_is_port && !$latency_ignored} {
        set path_pins [[$path_end path] pins]
        set start_index -1
        for {set index 0} {$index < [llength $path_pins]} {incr index} {
            if {[get_full_name [lindex $path_pins $index]] eq [get_full_name $start_pin]} {
                set start_index $index
                break
            }
        }
        set clock_pin [lindex $path_pins [expr {$start_index + 1}]]
        if {$start_index < 0 || $clock_pin eq "" || ![get_property $clock_pin is_register_clock]} {
            fail "no launch clock pin before [get_full_name $start_pin]"
        }
        # Every register and memory of the block takes the rising clock edge.
        set launch [get_property $clock_pin $arrival_property]
    }
    if {!$end_is_port && !$latency_ignored} {
        set capture $capture_delay
    }

    # Cell and wire delays
    # The launch edge is at time 0 for both clocks, so the first arrival less
    # the launch latency is the clock-to-output delay of the launch cell.
    set points [get_property $path_end points]
    set first_arrival [get_property [lindex $points 0] arrival]
    set cell_delay 0.0
    set wire_delay 0.0
    set depth   0
    set buffers 0
    set units {}
    if {!$start_is_port} {
        set launch_offset [expr {$launch eq "" ? 0.0 : $launch}]
        set clock_to_output [expr {$first_arrival - $launch_offset}]
        if {$clock_to_output < 0.0} {
            fail "launch latency $launch_offset ns of $start_name exceeds its output arrival $first_arrival ns"
        }
        set cell_delay $clock_to_output
        add_unit units $start_name
    }
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [object_name $pin]
        add_unit units $name
        if {![get_property $pin is_port]} {
            set net [get_property $pin net]
            if {$net ne "" && $net ne "NULL"} { add_unit units [get_full_name $net] }
        }
        if {$previous ne ""} {
            set increment [expr {$arrival - $previous_arrival}]
            if {$name eq $previous_name && ![get_property $pin is_port]} {
                set cell_delay [expr {$cell_delay + $increment}]
                incr depth
                if {[get_property [get_property $pin instance] is_buffer]} { incr buffers }
            } else {
                if {[dict exists $unannotated [get_full_name $previous]]} {
                    fail "driver [get_full_name $previous] on path $rank has no parasitics in $spef"
                }
                set wire_delay [expr {$wire_delay + $increment}]
            }
        }
        set previous $pin
        set previous_name $name
        set previous_arrival $arrival
    }

    set skew [expr {$launch ne "" && $capture ne "" ? $capture - $launch : ""}]
    set check_name [$path_end check_role]
    if {[$path_end is_path_delay]} { set check_name [dict get {setup max_delay hold min_delay} $check] }
    lappend rows [dict create \
        rank $rank slack [get_property $path_end slack] check $check_name group [$path_end path_group_name] \
        start $start_name end $end_name units [join $units " > "] depth $depth buffers $buffers \
        cell $cell_delay wire $wire_delay launch $launch capture $capture skew $skew \
        required [get_property $path_end required] arrival [get_property $path_end arrival]]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
proc time_text {value} {
    if {$value eq ""} { return - }
    return [format %.3f $value]
}

# $columns holds key, heading and alignment (l or r) of each column
proc table_lines {rows columns literal} {
    set widths {}
    set cells {}
    foreach row $rows {
        set line {}
        foreach {key heading align} $columns {
            set value [dict get $row $key]
            if {$key in {slack cell wire launch capture skew required arrival}} {
                set value [time_text $value]
            } elseif {$literal && $key in {start end units} && $value ne ""} {
                set value "``$value``"
            }
            lappend line $value
        }
        lappend cells $line
    }
    set index 0
    foreach {key heading align} $columns {
        set width [string length $heading]
        foreach line $cells {
            set width [expr {max($width, [string length [lindex $line $index]])}]
        }
        lappend widths $width
        incr index
    }
    set format_items {}
    set rule_items {}
    set index 0
    foreach {key heading align} $columns {
        set width [lindex $widths $index]
        lappend format_items [expr {$align eq "l" ? "%-${width}s" : "%${width}s"}]
        lappend rule_items [string repeat [expr {$literal ? "=" : "-"}] $width]
        incr index
    }
    set format [join $format_items "  "]
    set rule [join $rule_items "  "]
    set headings {}
    foreach {key heading align} $columns { lappend headings $heading }
    set lines {}
    if {$literal} { lappend lines $rule }
    lappend lines [string trimright [format $format {*}$headings]] $rule
    foreach line $cells {
        lappend lines [string trimright [format $format {*}$line]]
    }
    if {$literal} { lappend lines $rule }
    return $lines
}

set text_columns {
    rank     Rank        r
    slack    Slack       r
    check    Check       l
    group    Group       l
    start    Startpoint  l
    end      Endpoint    l
    units    Units       l
    depth    Depth       r
    buffers  Buffers     r
    cell     Cell        r
    wire     Wire        r
    launch   Launch      r
    capture  Capture     r
    skew     Skew        r
    required Required    r
    arrival  Arrival     r
}
set rst_columns {
    rank     Rank        r
    slack    Slack       r
    check    Check       l
    start    Startpoint  l
    end      Endpoint    l
    units    Units       l
    depth    Depth       r
    cell     Cell        r
    wire     Wire        r
    launch   Launch      r
    capture  Capture     r
    skew     Skew        r
    required Required    r
    arrival  Arrival     r
}

set corner_word [dict get {slow "slow corner" fast "fast corner"} $check_corner]
set text [list \
    "Worst $check paths of the $database_name, mode $mode, $corner_word ($pvt)" \
    "Database   $database" \
    "Parasitics $spef ($unannotated_count drivers unannotated, none on these paths)" \
    "" \
    {*}[table_lines $rows $text_columns 0] \
    "" \
    "Times are in ns. Depth counts the cells after the launch register, and Buffers the buffers" \
    "among them. Cell delay includes the clock-to-output delay of the launch register, and wire" \
    "delay runs from each driver pin to its load pins. Skew is the capture latency less the launch" \
    "latency. A dash marks a port, or a path timed without clock latency (set_max_delay" \
    "-ignore_clock_latency). Units are read from the named registers, memories and nets, because" \
    "synthesis flattens the logic between registers."]

set count_words {one two three four five six seven eight nine ten}
set count_text [expr {$path_count <= 10 ? [lindex $count_words [expr {$path_count - 1}]] : $path_count}]
if {[llength $rows] < $path_count} {
    set count_text "[llength $rows] (of $path_count asked for)"
}
set rst [list \
    ".. Written by scripts/worst_paths.tcl from $database and $spef." \
    "" \
    "The $count_text worst $check paths of the $database_name in mode $mode at the $corner_word" \
    "($pvt) are listed below. Times are in ns, and skew is the capture latency less the launch latency." \
    "" \
    {*}[table_lines $rows $rst_columns 1]]

set file [open $report w]
puts $file [join $text \n]
close $file
set file [open $report_rst w]
puts $file [join $rst \n]
close $file
puts [join $text \n]
puts "worst_paths: $report and $report_rst"
