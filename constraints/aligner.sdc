# ============================================================================
# aligner.sdc : aligner clocks, ports and crossings for both modes
# ============================================================================
# Read through func.sdc or shift.sdc, which set sdc_mode. The file is read
# again after clock tree synthesis with ::clock_tree_built set to 1.

if {![info exists sdc_mode]} { set sdc_mode func }
if {![info exists ::stepping]} {
    set ::stepping [expr {[info exists ::env(STEPPING)] ? $::env(STEPPING) : "A"}]
}
# Speed grade: 115 (A0, A1 and B) or 130 (the 130 MHz grade), from the
# sign-off mode's variables or from GRADE in the flow
if {![info exists ::grade]} {
    set ::grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "115"}]
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
    set core_period 40.0
    set ahb_period  40.0
} else {
    set core_period [dict get {115 8.695 130 7.692} $::grade]
    set ahb_period  12.5
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ahb_clk  -period $ahb_period  [get_ports ahb_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  [dict get {A 0.04 B 0.06} $::stepping] [all_clocks]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates and limits
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_transition [dict get {A 1.0 B 0.75} $::stepping] [current_design]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
    # Scan shift: test mode on, every scan flop takes its scan input.
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift enable held for the shift mode.
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds both resets inactive while it shifts.
    set_case_analysis 1 [get_ports core_rst_n]
    # The AHB reset is held inactive alike during shift.
    set_case_analysis 1 [get_ports ahb_rst_n]
} else {
    # Mission mode: the reset synchronizers are in the path.
    set_case_analysis 0 [get_ports test_mode]
    # Mission mode: every flop takes its functional input.
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port electricals
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers, which the helper
# turns into a reference pin once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside  [at_mean_arrival ahb_clk]

set warper_in   [get_ports {smp_valid smp_data[*] upd_ready}]
set warper_out  [get_ports {smp_ready upd_valid upd_param[*] upd_scale[*] upd_residual[*]}]
set_input_delay  {*}$core_outside -max 3.1  $warper_in
set_input_delay  {*}$core_outside -min 0.0  $warper_in
set_output_delay {*}$core_outside -max 3.1  $warper_out
set_output_delay {*}$core_outside -min 0.0  $warper_out

set template_in  [get_ports {tpl_valid tpl_data[*]}]
set template_out [get_ports tpl_ready]
set_input_delay  {*}$core_outside -max 3.75 $template_in
set_input_delay  {*}$core_outside -min 0.0  $template_in
set_output_delay {*}$core_outside -max 3.75 $template_out
set_output_delay {*}$core_outside -min 0.0  $template_out

set ahb_in  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$ahb_outside -max 6.25 $ahb_in
set_input_delay  {*}$ahb_outside -min 0.0  $ahb_in
set_output_delay {*}$ahb_outside -max 6.25 $ahb_out
set_output_delay {*}$ahb_outside -min 0.0  $ahb_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# ahb_rst_n is released synchronously to ahb_clk and drives the AHB registers
# directly, so its recovery and removal are timed at the port on the AHB
# budget.
if {$sdc_mode ne "shift"} {
    set_input_delay {*}$ahb_outside -max 6.25 [get_ports ahb_rst_n]
    set_input_delay {*}$ahb_outside -min 0.0  [get_ports ahb_rst_n]
}

# core_rst_n is asynchronous and reaches only its reset synchronizer in
# mission mode. Its assertion is bounded by one core period without clock
# latency, and the input delay of 0 only gives the port a clock.
# Synthesis (synth.sdc) takes the core reset as a timed reset only where the
# port carries no exception and the test_mode select of the synchronizer's
# bypass has a clock; else it keeps the multiplexer of every enable behind
# that reset rather than a clock gate. For synthesis alone, the port is a
# plain input and test_mode gets an input delay; the port is 0.0 ns from
# its clock and reaches two flops, so the bound below changes no result.
if {$sdc_mode ne "shift"} {
    set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
    if {[info exists ::sdc_for_synthesis]} {
        set_input_delay 0.0 -clock core_clk [get_ports test_mode]
    } else {
        set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
    }
    set_false_path -hold -from [get_ports core_rst_n]
}

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# Chains 0 to 6 shift on core_clk and chain 7 on ahb_clk. The tester's budget
# is 2.0 ns at each scan port in both modes. The ports are timed in mission
# mode too, where a quarter of the 40 ns shift period (10 ns) would exceed the
# core period (8.695 ns, or 7.692 ns in the 130 MHz grade), so the budget is
# set from the mission clock and leaves the first and last stage of each
# chain 6.7 ns of it (5.7 ns in the grade).
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 2.0 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 2.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay  {*}$ahb_outside  -max 2.0 [get_ports scan_in[7]]
set_input_delay  {*}$ahb_outside  -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$ahb_outside  -max 2.0 [get_ports scan_out[7]]
set_output_delay {*}$ahb_outside  -min 0.0 [get_ports scan_out[7]]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ahb_clk
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Only the synchronizer first stages and the
# bridge's holding registers receive data from the other clock. Each such path
# is bounded by one period of its destination clock without clock latency,
# so that the handshake's settling time stays known, and its hold check is
# dropped because the handshake samples the data after it has settled.

# AHB to core: the request synchronizer and the address, direction and write
# data that the core loads once it has seen the request.
set core_sync_first [get_pins {u_ahb_regs.u_bridge.u_req_sync.stage*/D}]
set ahb_holding     [get_cells {u_ahb_regs.u_slave.hold_address* u_ahb_regs.u_slave.hold_write* u_ahb_regs.u_slave.hold_wdata*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_clk] -to $core_sync_first
# Asynchronous crossing: the synchronizer resolves the request level.
set_false_path -hold -from [get_clocks ahb_clk] -to $core_sync_first
set_max_delay $core_period -ignore_clock_latency -from $ahb_holding -to [get_clocks core_clk]
# Held from request to acknowledge, so the data is settled when it is loaded.
set_false_path -hold -from $ahb_holding -to [get_clocks core_clk]

# Core to AHB: the acknowledge synchronizer, the AHB view of the core reset
# (asserted at the reset pins of its own synchronizer) and the read data and
# response that the AHB half takes after it has seen the acknowledge.
set ahb_sync_first [get_pins {u_ahb_regs.u_slave.u_ack_sync.stage*/D u_ahb_regs.u_slave.u_core_reset_sync.stage*/RESET_B}]
set core_holding   [get_cells {u_ahb_regs.u_bridge.hold_rdata* u_ahb_regs.u_bridge.hold_error*}]
set_max_delay $ahb_period -ignore_clock_latency -from [get_clocks core_clk] -to $ahb_sync_first
# Asynchronous crossing: the acknowledge and the core reset are resolved by
# their synchronizers.
set_false_path -hold -from [get_clocks core_clk] -to $ahb_sync_first
set_max_delay $ahb_period -ignore_clock_latency -from $core_holding -to [get_clocks ahb_clk]
# Held from acknowledge to the next request, so the data is settled when the
# AHB half takes it.
set_false_path -hold -from $core_holding -to [get_clocks ahb_clk]
