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
