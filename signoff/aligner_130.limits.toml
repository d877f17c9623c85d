# aligner_130: the specification's limits, 130 MHz grade (B-stepping rules)
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.75

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "ahb_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.25]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tpl_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_iteration_cycles"
max = 15500

# The outline of the 115 MHz grade, derived for the netlist with clock gates
# on register enables: 798,469 um2 of standard cells entering placement at
# 56% starting utilization, plus 1,559,020 um2 of macros, at 1.5:1
[[goal]]
figure = "die_area_um2"
max = 3062000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.45
max = 1.55
