# ============================================================================
# global_route.tcl
# Global routing layer adjustments and the cells that repair may use
# ============================================================================

# Layer capacitance fitted to run 11's routed nets, for the estimate that
# repair reads after global routing.
source $::env(BLOCK_DIR)/parasitics.tcl

# Sign-off times the enable of every clock gate. OpenSTA leaves those checks
# off by default, and on run 11 the gate of the command queue's entry 5 missed
# by 8.0 ps at SS on its dst_ready path with no repair having seen it.
sta::set_gated_clk_checks_enabled 1

# The platform derates every layer by 0.25. At that derate 52 overflowed
# edges were left after 15 extra passes, all at the south mouth of
# channel 1, where bitmap B1 ends 2.3 um below the directory band. M4 to M7
# get more of their tracks, and M2 and M3 keep the platform's derate for
# pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10

# ----------------------------------------------------------------------------
# Delay cells for hold repair
# ----------------------------------------------------------------------------

# The stage bars DONT_USE_CELLS again after routing, which holds the HB
# delay cells that post_cts.tcl freed, and hold repair on the scan paths
# then stood at -41.7 ps for over 20 minutes with buffers alone (run 10).
# The list is given here with every xp cell named except the HB cells.
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ne "*xp*_ASAP7*"} {
        lappend barred $pattern
        continue
    }
    foreach cell [get_lib_cells $pattern] {
        set name [get_name $cell]
        if {![string match HB* $name]} {
            lappend barred $name
        }
    }
}
if {[llength $barred] <= [llength $::env(DONT_USE_CELLS)]} {
    error "global_route: no xp cell found to bar"
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
puts "global_route: [llength $::env(DONT_USE_CELLS)] cell patterns barred, HB delay cells free"
