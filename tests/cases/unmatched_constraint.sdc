# ============================================================================
# unmatched_constraint.sdc
# Block constraints plus one that matches nothing
# ============================================================================

source [file join [file dirname [info script]] .. .. constraints snapshot_engine.sdc]

# The port was renamed away, so this budget names nothing.
set_input_delay -clock clk -max 560 [get_ports hw_request_valid]
