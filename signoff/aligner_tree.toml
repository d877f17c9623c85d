# ==============================================================================
# aligner_tree.toml : sign-off configuration of the A0 tree trial
# ==============================================================================
# A0's netlist and placement of release 1.3 with the 130 MHz grade's clock
# structure (TREE=gate, make a0-tree), at 115 MHz on the A-stepping's limits.
# The trial is not released: it gives the figures that a later full-layer
# stepping of the 115 MHz block would take.
include = "signoff/aligner.limits.toml"
design  = "design.json"
name    = "aligner_tree"

# The logic check against the RTL left the 16 SRAM clock pins unmatched with
# two sign-offs side by side (3,341 s on layout L19, 4,141 s on A1 with two
# time-outs doubled), and on the B database of layout L21 with time-outs
# tripled while other jobs shared the machine (4,287 s, run R29). It passed
# alone on L19 and on A1 of L20, and side by side with time-outs tripled in
# run R25, so every time-out of the tools is now multiplied by four.
patience = 4

# ---- Views ----
[files]
synth = "build/aligner_tree/1_synth.v"
def   = "build/aligner_tree/6_final.def"
gds   = "build/aligner_tree/6_final.gds"

# ---- Macros ----
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# The histogram model returns random data where a read meets a write to its
# own address, so that the bench shows the forwarding never uses such a read.
[[macro]]
name  = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.sv"]

# ---- Modes ----
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---- Port budgets beyond the locked ones ----
# The AHB reset is released synchronously to ahb_clk and is timed on the AHB
# budget. The scan ports take the tester's budget of 2.0 ns in both modes, set
# from the 8.695 ns core period in which they are timed too (a quarter of the
# 40 ns shift period, 10 ns, would exceed it).
[[timing.port]]
name     = "ahb_rst_n"
modes    = ["func"]
input_ns = [0.0, 6.25]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name     = "*"
modes    = ["func"]
driver   = "sg13g2_buf_4"
load_ff  = 20

# ---- Structure ----
[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite inputs that a register slave without bursts or protection needs not read; SEQ and NONSEQ are taken alike"

# ---- Scan ----
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis; the RTL declares the ports and ties the outputs low"

# ---- Crossings ----
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.u_bridge.ack", "u_ahb_regs.u_slave.req"]
reason = "four-phase request and acknowledge levels of the register bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage"]
modes  = ["func"]
reason = "core reset port, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage[1]"]
modes  = ["func"]
reason = "the core domain's reset, seen by the AHB half through a reset synchronizer of its own"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.u_bridge.hold_error", "u_ahb_regs.u_bridge.hold_rdata"]
reason = "read data and response, held by the core half from its acknowledge until the request falls, sampled by the AHB half after its acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.u_slave.hold_write", "u_ahb_regs.u_slave.hold_wdata", "u_ahb_regs.u_slave.hold_address"]
reason = "address, write flag and write data, held by the AHB half from its request until the acknowledge, sampled by the core half after its request synchronizer"
