# ==============================================================================
# aligner_130.toml : sign-off configuration of the 130 MHz grade
# ==============================================================================
# The revision 2 RTL built anew as a full-layer database in the outline of
# release 1.3, at a core period of 7.692 ns. It is signed off directly on the
# B-stepping's rules: the grade's limits carry no frozen table and no goal of
# moved cells, since nothing of it is kept from another database.
include = "signoff/aligner_130.limits.toml"
design  = "build/rev2/design.json"
name    = "aligner_130"

# The logic check against the RTL left the 16 SRAM clock pins unmatched in
# run R33 (3,781 s), with the project's CI and a power run beside it, as it
# had on B in run R29 with time-outs tripled; every time-out of the tools is
# multiplied by six.
patience = 6

# ---- Views ----
# The grade's own synthesis of the revision 2 RTL at 7.692 ns
[files]
synth = "build/aligner_130/1_synth.v"
def   = "build/aligner_130/6_final.def"
gds   = "build/aligner_130/6_final.gds"

# ---- Power ----
# The workload test runs the core clock at the grade's period, which the
# bench takes as a plusarg (8.695 ns when none is given).
[power]
workload = "test=workload +period_ns=7.692"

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
# The same constraints as the other databases, read with the grade's core
# period of 7.692 ns and the B-stepping's hold uncertainty and slew limit
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { stepping = "B", grade = "130" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { stepping = "B", grade = "130" }

# ---- Port budgets beyond the locked ones ----
# The AHB reset is released synchronously to ahb_clk and is timed on the AHB
# budget. The scan ports take the tester's budget of 2.0 ns in both modes, as
# in the configurations of release 1.3, set from the core period in which
# they are timed too (7.692 ns here; a quarter of the 40 ns shift period,
# 10 ns, would exceed it).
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
