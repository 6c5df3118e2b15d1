# ============================================================================
# global_route.tcl
# Global routing layer adjustments
# ============================================================================

# The platform derates every layer by 0.25. At that derate 52 overflowed
# edges were left after 15 extra passes, all at the south mouth of
# channel 1, where bitmap B1 ends 2.3 um below the directory band. M4 to M7
# get more of their tracks, and M2 and M3 keep the platform's derate for
# pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10
