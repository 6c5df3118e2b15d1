# ============================================================================
# supply_connect.tcl
# Supply pins of cells added by repair
# ============================================================================

# Buffers from timing-driven placement and repair_design arrive after the
# grid was built and have their VDD and VSS pins open until this runs.
global_connect
