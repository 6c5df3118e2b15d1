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
# Memory clock pins onto buffers of their own
# ----------------------------------------------------------------------------

# A memory clock pin loads 25 fF, as much as 50 register clock pins, and
# the tree builder never saw it. Hung on the nearest leaf, two of them took
# that leaf to 88 ps of slew at the typical corner once routed, and four of
# the five leaves with register clock pins over 60 ps carried a memory
# (run 14 parasitics). Each pin gets a copy of the nearest leaf buffer
# instead, driven from the net ahead of that buffer and placed beside it,
# so it is clocked at the depth of the leaf's registers and the leaf keeps
# the load it was built for. Placed at the pins, four of these buffers
# stretched one branch net to 169 um (half perimeter) in a trial on the
# run 11 placement.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set leaf_drivers {}
foreach net $leaves {
    set driver [clock_driver $net]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        lappend leaf_drivers [list [$driver getInst] {*}[[$driver getInst] getLocation]]
    }
}
if {[llength $leaf_drivers] == 0} {
    error "post_cts: no leaf under clk is driven by a buffer"
}

set memory_buffers 0
foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set best ""
    set best_distance 0
    foreach leaf $leaf_drivers {
        lassign $leaf buffer leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    set upper  [[$best findITerm A] getNet]
    set net    [odb::dbNet_create $block "memory_clock_net_$memory_buffers"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$best getMaster] "memory_clock_buffer_$memory_buffers"]
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    incr memory_buffers
    puts [format "post_cts: %s/%s under a copy of %s on %s, %.1f um from it" $inst_name $pin_name \
        [$best getName] [$upper getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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
# Scan chains
# ----------------------------------------------------------------------------

# The reorder measures the clock arrivals with the platform's wire estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(BLOCK_DIR)/scan_reorder.tcl

# Port registers are held near the mean clock arrival by the leaf balance
# at global route (leaf_balance.tcl). On the placement estimate the free
# registers of run 21 read up to 58 ps off their extracted arrival, and the
# global-route estimate follows the routed tree.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

# The platform bars every xp cell, the HB delay cells too. Without them
# hold repair ran out of buffers (RSZ-0060 at 6,930), so they are freed.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Setup alone is repaired here, and hold at global route after the leaf
# balance (post_global_route.tcl). With hold repaired here too, the balance
# moved the leaves under the cells that this stage had placed: 3,756 cells
# on trial p and 3,896 on trial r, against 3,172 with hold at global route
# alone on trial s (runs/run25_leaf_balance.rst).
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
