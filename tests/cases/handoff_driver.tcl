# ============================================================================
# handoff_driver.tcl
# Slow timing model written with the input drivers
# ============================================================================

# The hand-off's model session with set_driving_cell left in, so that the
# driver of the clk port is counted into every arc. The hand-off check
# must fail on this model.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(HANDOFF_SOURCE_DIR)/6_final.odb
read_spef $::env(HANDOFF_SPEF)

set handle [open $::env(FLOW_SDC) r]
set constraints [read $handle]
close $handle

regsub -all -line {^\s*create_generated_clock -name axi_clk .*$} $constraints {} constraints
regsub {\[at_mean_arrival axi_clk\]} $constraints {[at_mean_arrival clk]} constraints
if {![regexp -line {^set_driving_cell } $constraints]} {
    error "handoff_driver: the constraints have no set_driving_cell"
}

set ::sdc_mode func
set ::clock_tree_built 1
uplevel #0 $constraints
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name snapshot_engine_slow $::env(HANDOFF_DIR)/snapshot_engine_slow.lib
