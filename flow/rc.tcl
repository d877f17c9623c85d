# ============================================================================
# rc.tcl : wire and via RC for estimates, fitted to sign-off
# ============================================================================
# Values are typical, in kohm and pF per um. Sign-off scales capacitance by
# corner and keeps resistance, so the same is done here for each corner
# that is defined. Without timing_corners the one corner is the slow one.

set rc_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc set_block_rc {scale args} {
    # Routing layers
    # Metal2 to Metal5 are fitted to global-route estimates, whose routes run
    # about a quarter longer than the router's and draw none of its track
    # changes. Their resistance is 0.79 ohm/um against 0.44 in the wire, so
    # that long nets carry the vias of those track changes. Clock nets are
    # priced by these values too, wherever routing layers are set.
    foreach {layer resistance capacitance} {
        Metal1     0.6875e-3  0.169e-3
        Metal2     0.793e-3   0.1552e-3
        Metal3     0.793e-3   0.1527e-3
        Metal4     0.793e-3   0.1304e-3
        Metal5     0.793e-3   0.1440e-3
        TopMetal1  0.011e-3   0.183e-3
    } {
        set_layer_rc {*}$args -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }

    # Vias, a cut each
    # These equal the technology LEF's, which the extraction of routed wires
    # reads, so that estimates and extraction price a cut alike.
    foreach {via resistance} {
        Via1       20e-3
        Via2       20e-3
        Via3       20e-3
        Via4       20e-3
        TopVia1    4e-3
    } {
        set_layer_rc {*}$args -via $via -resistance $resistance
    }

    # Placement estimates, per um of Steiner length
    # The signal capacitance is set for setup slack rather than for long
    # wires, which it reads about 16% light.
    set_wire_rc {*}$args -signal -resistance 1.446e-3 -capacitance [expr {0.190e-3 * $scale}]
    set_wire_rc {*}$args -clock  -resistance 1.525e-3 -capacitance [expr {0.1923e-3 * $scale}]
}

if {[info exists ::timing_corners]} {
    foreach corner [dict keys $::timing_corners] {
        set_block_rc [dict get $rc_capacitance_scale $corner] -corner $corner
    }
} else {
    set_block_rc [dict get $rc_capacitance_scale slow]
}
