# ============================================================================
# shift.sdc
# Scan shift mode sign-off constraints
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] snapshot_engine.sdc]
