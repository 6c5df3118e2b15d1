# ============================================================================
# place_repair.tcl
# Setup repair ahead of legalization
# ============================================================================

# The placer repairs only slew, load and fanout. The merge loop of the set
# pipeline crosses the directory field four times and missed by 80 ps
# without a setup repair here, so sizing and buffering are done before the
# clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Cells added by repair need their supply pins joined to the grid.
global_connect
