# ============================================================================
# post_global_route.tcl
# Clock leaf balance, then repair on the routed estimate
# ============================================================================

# The stage's own repair is skipped (SKIP_INCREMENTAL_REPAIR), because the
# clock leaves are balanced first and hold is repaired again against them.
source $::env(BLOCK_DIR)/leaf_balance.tcl

# The port budgets count from the clock arrival at a register that the
# SDC's at_mean_arrival chooses at the mean, and the stage had read the
# tree stage's SDC, which names the register chosen before the balance. On
# trial s that register arrived 10.0 ps (SS) and 6.6 ps (FF) after the
# balanced mean, so the input ports' hold was timed 6.6 ps too well
# (runs/run25_leaf_balance.rst). The SDC is read again, so that the
# reference is chosen from the balanced tree as sign-off's is from the
# extracted one.
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# ----------------------------------------------------------------------------
# Setup and hold at both corners
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt

# Hold repair keeps 10 ps of setup slack, not the 45 ps margin of setup
# repair, so that it may use paths that setup repair left just above that
# margin (+48.3 ps worst in run 24, trial l).
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The stage wrote its guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
