# ============================================================================
# func.sdc
# Functional mode sign-off constraints
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] snapshot_engine.sdc]
