# ============================================================================
# post_cts.tcl
# Memory clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Leaf nets of the register tree
# ----------------------------------------------------------------------------

# Walk down from the clk port through the tree's buffers and inverters, and
# stop at clock gates. A net that reaches a register clock pin is a leaf.
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master_name]} {
            set is_leaf 1
        }
    }
    if {$is_leaf} {
        lappend leaves $net
    }
}
if {[llength $leaves] == 0} {
    error "post_cts: no leaf net found under clk"
}

# ----------------------------------------------------------------------------
# Memory clock pins onto the nearest leaf
# ----------------------------------------------------------------------------

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

set leaf_locations {}
foreach net $leaves {
    set location [driver_location $net]
    if {$location ne ""} {
        lappend leaf_locations [list $net {*}$location]
    }
}

foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set best ""
    set best_distance 0
    foreach leaf $leaf_locations {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "post_cts: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The SDC keeps its mode in a global variable, and the flow sources hooks
# inside a procedure, so it is read at global level.
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

# The platform bars every xp cell, the HB delay cells too. Without them
# hold repair ran out of buffers (RSZ-0060 at 6,930), so they are freed.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
