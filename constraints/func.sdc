# ============================================================================
# func.sdc : aligner constraints, functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] aligner.sdc]
