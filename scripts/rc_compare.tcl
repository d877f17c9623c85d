# ============================================================================
# rc_compare.tcl : net and clock-pin timing on one parasitics source
# ============================================================================

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# The fast corner is timed alone, as in the hold repair
if {[setting CORNER slow] eq "fast"} {
    set timing_corners {fast {fast_1p32V_m40C fast_1p32V_m55C}}
}
source [file join [file dirname [info script]] .. flow setup.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set source    $::env(PARASITICS)                    ;# spef, placement, global_route or extraction
set out       [file join $build_dir $::env(TAG)]    ;# prefix of the result files
set rc_file   [setting RC_FILE $platform/setRC.tcl] ;# wire and via values of estimates and extraction
set sinks     [setting PINS {}]                     ;# one sink pin of each net to compare
set traced    [setting TRACE_PINS {}]               ;# register clock pins to trace

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc

# EDIT holds commands for a what-if run, such as replace_cell, which act on
# the design before it gets its parasitics.
eval [setting EDIT {}]

# Derates are taken off, so that insertion and skew read as sign-off's
# clock figures do.
unset_timing_derate

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The flow's database keeps the routing layers of the floorplan, by which
# the estimates lead wires round closed regions and price clock nets. With
# ROUTING_LAYERS off they are left out, and clock nets take the wire values.
if {$source ne "spef"} {
    source $rc_file
    if {[setting ROUTING_LAYERS on] ne "off"} {
        set_routing_layers -signal $signal_layers -clock $clock_layers
    }
}

switch $source {
    spef {
        foreach file $::env(SPEF_IN) { read_spef $file }
    }
    placement {
        estimate_parasitics -placement -spef_file $out.spef
    }
    global_route {
        # Nets that keep their routed wires get no global route.
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }

        # Adjustments of the routing stage
        set_global_routing_layer_adjustment Metal2 0.65
        set_global_routing_layer_adjustment Metal3 0.5
        set_global_routing_layer_adjustment Metal4-Metal5 0.15
        global_route -allow_congestion
        if {$sinks ne ""} {
            report_wire_length -net [get_nets -of_objects [get_pins $sinks]] -global_route -verbose > $out.wires.txt
        }

        # With BASIS the same routes are estimated once with the vias alone
        # (vias), and once for each layer named with 1 ohm and 1 fF a um on
        # that layer alone, so that layer values can be fitted to sign-off.
        foreach layer [setting BASIS {}] {
            foreach other {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
                set_layer_rc -layer $other -resistance 0 -capacitance 0
            }
            if {$layer ne "vias"} {
                foreach via {Via1 Via2 Via3 Via4 TopVia1} { set_layer_rc -via $via -resistance 0 }
                set_layer_rc -layer $layer -resistance 1e-3 -capacitance 1e-3
            }
            estimate_parasitics -global_routing -spef_file $out.basis_$layer.spef
            source $rc_file
        }
        estimate_parasitics -global_routing -spef_file $out.spef
    }
    extraction {
        # CUT_RESISTANCE lists layers and ohms a cut, which replace those
        # that RC_FILE left in the database.
        foreach {layer ohms} [setting CUT_RESISTANCE {}] {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] eq "CUT"} { puts "extraction: [$layer getName] [$layer getResistance] ohms a cut" }
        }
        extract_parasitics -ext_model_file [setting RULES $platform/rcx_patterns.rules] {*}[setting EXTRACT_ARGS {}]
        write_spef $out.spef
        read_spef $out.spef
    }
    default {
        error "PARASITICS must be spef, placement, global_route or extraction, not $source"
    }
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
set file [open $out.slack.txt w]
puts $file [format "setup %.4f hold %.4f" [worst_slack -max] [worst_slack -min]]
close $file

# ----------------------------------------------------------------------------
# Setup slack by endpoint
# ----------------------------------------------------------------------------
set file [open $out.ends.tsv w]
puts $file "endpoint\tslack"
foreach path [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    puts $file [format "%s\t%.4f" [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]]
}
close $file

# ----------------------------------------------------------------------------
# Chosen nets
# ----------------------------------------------------------------------------
# The wire delay is the sink's arrival less the driver's, on the same edge.
set file [open $out.nets.tsv w]
puts $file "net\tdriver\tcell\tsink\tdriver_slew\tsink_slew\twire_delay"
foreach name $sinks {
    set sink [get_pins $name]
    set net [get_nets -of_objects $sink]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { error "net of $name has [llength $driver] drivers" }
    set delay [expr {[get_property $sink arrival_max_rise] - [get_property $driver arrival_max_rise]}]
    puts $file [join [list [get_full_name $net] [get_full_name $driver] \
        [get_property [get_cells -of_objects $driver] ref_name] [get_full_name $sink] \
        [get_property $driver slew_max] [get_property $sink slew_max] $delay] \t]
}
close $file

# ----------------------------------------------------------------------------
# Register clock pins of core_clk
# ----------------------------------------------------------------------------
set file [open $out.clock.tsv w]
puts $file "pin\tinsertion\tslew"
set clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq "" || [get_name [get_property $pin clocks]] ne "core_clk"} continue
    set insertion [get_property $pin arrival_max_rise]
    lappend clock_pins [list $pin $insertion]
    puts $file [join [list [get_full_name $pin] $insertion [get_property $pin slew_max]] \t]
}
close $file

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------
# Without TRACE_PINS the five earliest and five latest register clock pins
# are traced. Each is followed back to the clock port, a net a stage.
proc clock_input {driver} {
    set cell [get_cells -of_objects $driver]
    foreach name {A CLK} {
        set input [get_pins -quiet [get_full_name $cell]/$name]
        if {$input ne ""} { return $input }
    }
    error "no clock input on [get_full_name $cell]"
}

if {$traced eq ""} {
    set sorted [lsort -real -index 1 $clock_pins]
    set traced [lmap entry [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] { get_full_name [lindex $entry 0] }]
}

set file [open $out.paths.tsv w]
puts $file "pin\tstage\tnet\tdriver\tcell\tdriver_slew\tload_pin\tload_slew\tarrival"
foreach name $traced {
    set load [get_pins $name]
    set stages {}
    while {1} {
        set net [get_nets -of_objects $load]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            set driver [get_ports -of_objects $net]
            set cell port
        } else {
            set cell [get_property [get_cells -of_objects $driver] ref_name]
        }
        set stages [linsert $stages 0 [list [get_full_name $net] [get_full_name $driver] $cell \
            [get_property $driver slew_max] [get_full_name $load] [get_property $load slew_max] \
            [get_property $load arrival_max_rise]]]
        if {$cell eq "port"} break
        set load [clock_input $driver]
    }
    set stage 0
    foreach row $stages {
        puts $file [join [concat [list $name [incr stage]] $row] \t]
    }
}
close $file
puts "rc_compare: $source written to $out.*"
