# ==============================================================================
# aligner.toml : sign-off configuration of the aligner block
# ==============================================================================
include = "signoff/aligner.limits.toml"
design  = "design.json"

# ---- Views ----
[files]
synth = "build/aligner/1_synth.v"
def   = "build/aligner/6_final.def"
gds   = "build/aligner/6_final.gds"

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
# budget; the scan ports take a quarter of the 40 ns shift period.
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
