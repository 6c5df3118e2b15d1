# ============================================================================
# handoff.tcl
# Timing model, abstract and constraints of the block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(HANDOFF_SOURCE_DIR)
set target_dir $::env(HANDOFF_DIR)
set corner     $::env(CORNERS)
file mkdir $target_dir

read_db $source_dir/6_final.odb
read_spef $source_dir/6_final.spef

# The views are written without the outside driver, which the timing
# model would count into every arc of a port, so the SDC is read without
# its set_driving_cell line.
set handle [open $::env(FLOW_SDC) r]
set constraints [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints

set ::clock_tree_built 1
set ::sdc_mode func
uplevel #0 $constraints
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name snapshot_engine_$corner $target_dir/snapshot_engine_$corner.lib

# ----------------------------------------------------------------------------
# Corner-free views, once
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $target_dir/snapshot_engine.lef
    write_sdc -no_timestamp $target_dir/snapshot_engine.sdc
}
