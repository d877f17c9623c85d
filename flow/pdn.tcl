# ============================================================================
# pdn.tcl : block grid on Metal1, Metal5 and TopMetal1
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and supply pins
# ----------------------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins. TopMetal2 stays free for
# the chip.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 4.0  -spacing 26.24 -pitch 60.48 -offset 15.12
# Two columns of cuts keep each rail's via stack to about two tracks of
# Metal2 and Metal4 and still meet the two-cut rule where the stack lands
# on a Metal5 strap. A stack as wide as the TopMetal1 strap closes eight
# vertical tracks under every strap. One column breaks the two-cut rule on
# Via4 and TopVia1.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# ----------------------------------------------------------------------------
# Metal5 straps
# ----------------------------------------------------------------------------
# Metal5 carries straps only over the macros. Straps over the cells took 18%
# of the horizontal tracks where the nets cross the spine's edge, and the
# rails reach TopMetal1 on their own stacks (0.13% of static drop with the
# straps on layout L14).

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The supply pins of each SRAM run north-south on Metal4 over its full height,
# and the Metal5 straps over the macro cross them.
define_pdn_grid -name macros -macro -cells $macro_masters
add_pdn_stripe  -grid macros -layer Metal5 -width 2.0 -spacing 9.34 -pitch 30.24 -offset 7.56 -starts_with GROUND
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Every rail, strap and macro supply pin reaches the supply pins.
check_power_grid -net VDD
check_power_grid -net VSS
