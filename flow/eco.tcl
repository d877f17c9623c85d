# ============================================================================
# eco.tcl : hold and transition ECO on the routed database
# ============================================================================
# The ECO works on the routed A-stepping database, which does not exist yet.
# This stage has no commands yet, so it stops rather than pass.

error "the ECO stage is not written yet"
