# ============================================================================
# route.tcl : routing stage, not yet written
# ============================================================================
# Global and detailed routing follow the clock tree stage. This stage has no
# commands yet, so it stops rather than pass on an unrouted database.

error "the routing stage is not written yet"
