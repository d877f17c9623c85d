# ============================================================================
# synth.sdc : mission-mode constraints as synthesis reads them
# ============================================================================
# The same as func.sdc, but for the bound on core_rst_n (see aligner.sdc,
# "Resets").

set ::sdc_for_synthesis 1
source [file join [file dirname [info script]] func.sdc]
