# ============================================================================
# leaf_balance.tcl
# Clock subtrees balanced on the global-route estimate
# ============================================================================

# The tree builder balances on the placement estimate. Routed, some of its
# nets take long detours: on run 21 the trunk of the register tree took
# 127 um for a Steiner length of about 70 um, and the branch below
# clkbuf_2_3_0_clk_regs arrived 30 ps after its siblings, on the same tree
# built again in run 24 too. The global-route estimate follows the routed
# topology, so the tree is measured on it and corrected from the top down:
#
# - a subtree whose every leaf arrives more than late_ps after the target
#   gets a copy of the buffer that drives it, for its top alone;
# - a subtree whose every leaf arrives more than early_ps before the
#   target gets buffers ahead of its top, one for each delay_ps early and
#   at most four.
#
# One round of these is made, and it routes only the nets that it
# changed. Second rounds undid part of the first in trials (72 to 154 ps
# of skew on the estimate), since each edit changes the load of the net
# above it. Passes at the leaves follow (see "Early leaves" below), whose
# edits leave the nets above them as they were. A leaf is the set of register and macro clock pins on one net, named by the
# cell that drives it (a tree buffer or a clock gate), and its arrival is
# their mean. The target is target_ps at SS: release 1.0's mean arrival of
# all registers (289.2 ps extracted) plus the 28.7 ps by which this
# estimate was late on that release is 318 ps, and 4 ps more centre the
# window of the leaf passes below on the 48 table gate leaves that ended
# 10 to 15 ps late on trial t3, which no edit here can make earlier.
# Buffers at the root first raise the whole tree towards it, since the
# copied gates left the tree with less insertion delay than release 1.0
# had. The stage must have read the SDC
# with the clocks propagated.
#
# A leaf that holds a register which an input port reaches through
# buffers alone aims input_early_ps before the target. An input changes no
# earlier than the mean arrival, so a capture register after the mean
# needs that much more hold, and on run 21 the pass-through's first stage,
# 16 ps after the mean, carried 1,192 of the 1,358 hold cells on input
# ports (runs/run22_clock_measurements.rst). Ports that reach registers
# through logic have that logic's delay for hold, and keep their setup.
#
# A leaf that clocks a memory aims memory_early_ps before the target. The
# memories' views ask 50 ps of hold on every input at both corners and give
# 218 ps from clock to output, so an earlier memory clock takes hold cells
# off their inputs (480 of them on release 1.0) and gives the read paths
# more time; only the write and address paths into them lose it, and the
# setup repair after this file sees that. The skew target counts the
# memory clock pins, so the shift is kept to 20 ps.
set early_ps      15.0
set input_early_ps 15.0
set memory_early_ps 20.0
set late_ps       20.0
set rounds        1
set delay_cell    BUFx4_ASAP7_75t_L
set target_ps     322.0
set root_cell     BUFx12f_ASAP7_75t_L
set delay_ps      25.0
set corner        slow

# The stage reads the SDC written after the tree, which no longer sources
# the arrival procedures that the block's SDC takes from sign-off.
if {[namespace which ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $delay_cell]
if {$delay_master eq "NULL"} {
    error "leaf_balance: no cell $delay_cell"
}

# ----------------------------------------------------------------------------
# Leaves and their arrivals
# ----------------------------------------------------------------------------

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    return [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
}

# Macro clock pin arrival at the given corner, midway between early and late
proc macro_arrival {iterm corner} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        return ""
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} {
        return ""
    }
    return [dict get $times clk $corner]
}

# {driver name {arrivals in ps}} of every leaf of clk at the corner, and
# the mean of all its registers
proc measure_leaves {block corner} {
    lassign [::clock_arrival::measure clk] clock_name latencies means
    if {![dict exists $means $corner]} {
        error "leaf_balance: no clock arrival measured for clk at $corner"
    }
    # The AXI4-Lite registers are balanced with the rest, since scan and
    # the register interface join them to registers of clk.
    lassign [::clock_arrival::measure axi_clk] axi_name axi_latencies axi_means
    set leaves [dict create]
    dict for {pin corners} [dict merge $latencies $axi_latencies] {
        set net    [[sta::sta_to_db_pin $pin] getNet]
        set driver [leaf_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        dict lappend leaves [$driver getName] [expr {[dict get $corners $corner] * 1e12}]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
                continue
            }
            set time [macro_arrival $iterm $corner]
            set driver [leaf_driver $net]
            if {$time eq "" || $driver eq "NULL"} {
                error "leaf_balance: no clock arrival at [$inst getName]/[[$iterm getMTerm] getName]"
            }
            dict lappend leaves [$driver getName] [expr {$time * 1e12}]
        }
    }
    return [list $leaves [expr {[dict get $means $corner] * 1e12}]]
}

proc leaf_summary {leaves target} {
    set low  1e9
    set high -1e9
    dict for {name times} $leaves {
        set low  [expr {min($low, [tcl::mathfunc::min {*}$times])}]
        set high [expr {max($high, [tcl::mathfunc::max {*}$times])}]
    }
    return [format "sinks from %.1f to %.1f ps, skew %.1f ps, target %.1f ps" $low $high \
        [expr {$high - $low}] $target]
}

# ----------------------------------------------------------------------------
# Subtrees
# ----------------------------------------------------------------------------

# Offsets of every leaf from the target, gathered at each buffer or gate
# above it: {instance name {offsets}}
proc subtree_offsets {block leaves target shifts} {
    set below [dict create]
    dict for {name times} $leaves {
        set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
        if {[dict exists $shifts $name]} {
            set offset [expr {$offset + [dict get $shifts $name]}]
        }
        set inst [$block findInst $name]
        while {$inst ne "NULL"} {
            dict lappend below [$inst getName] $offset
            set inst [leaf_driver [[clock_input $inst] getNet]]
            if {$inst ne "NULL" && ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
                break
            }
        }
    }
    return $below
}

# The highest instances whose whole subtree is early or late, walking down
# from the root: {name offset} for each, the least offset of its leaves
proc uniform_subtrees {block below early_ps late_ps} {
    set root [[$block findBTerm clk] getNet]
    set early {}
    set late  {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![dict exists $below $name]} {
                continue
            }
            set offsets [dict get $below $name]
            set low  [tcl::mathfunc::min {*}$offsets]
            set high [tcl::mathfunc::max {*}$offsets]
            if {$low > $late_ps} {
                lappend late $name $low
            } elseif {$high < -$early_ps} {
                lappend early $name $high
            } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return [list $early $late]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Leaves aimed before the target, {driver name shift in ps}: those of
# registers that an input port reaches through buffers alone, by
# input_early_ps, and those of the memories, by memory_early_ps.
proc early_leaves {block input_early_ps memory_early_ps} {
    set shifts [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk scan_en}} {
            continue
        }
        set queue [list [$bterm getNet]]
        while {[llength $queue] > 0} {
            set queue [lassign $queue net]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB)} $master]} {
                    lappend queue [[$inst findITerm Y] getNet]
                } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
                    set driver [leaf_driver [[$inst findITerm CLK] getNet]]
                    if {$driver ne "NULL"} {
                        dict set shifts [$driver getName] $input_early_ps
                    }
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
                set driver [leaf_driver $net]
                if {$driver ne "NULL"} {
                    dict set shifts [$driver getName] $memory_early_ps
                }
            }
        }
    }
    return $shifts
}

set delays  0
set copies  0
estimate_parasitics -global_routing
lassign [measure_leaves $block $corner] leaves mean
puts "leaf_balance: before, [dict size $leaves] leaves, [leaf_summary $leaves $mean]"

# ----------------------------------------------------------------------------
# Root buffers
# ----------------------------------------------------------------------------

# Each buffer takes every load of the clk port's net and is placed at the
# port, so the whole tree moves by its delay.
set root_master [[ord::get_db] findMaster $root_cell]
set root_net    [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set root_buffers [expr {max(0, int(round(($target_ps - $mean) / $delay_ps)))}]
if {$root_buffers > 0} {
    global_route -start_incremental
    for {set index 0} {$index < $root_buffers} {incr index} {
        set buffer [odb::dbInst_create $block $root_master "clock_root_buffer_$index"]
        set output [odb::dbNet_create $block "clock_root_net_$index"]
        $output setSigType CLOCK
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $output
            }
        }
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
    }
    global_connect
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    lassign [measure_leaves $block $corner] leaves mean
}
set target $target_ps
puts "leaf_balance: $root_buffers buffers at the root, [leaf_summary $leaves $target]"

for {set round 1} {$round <= $rounds} {incr round} {
    set shifts [early_leaves $block $input_early_ps $memory_early_ps]
    set below [subtree_offsets $block $leaves $target $shifts]
    lassign [uniform_subtrees $block $below $early_ps $late_ps] early late
    puts "leaf_balance: round $round, [expr {[llength $early] / 2}] subtrees early and [expr {[llength $late] / 2}] late"
    if {[llength $early] + [llength $late] == 0} {
        break
    }

    global_route -start_incremental

    foreach {name offset} $early {
        set top   [$block findInst $name]
        set count [expr {min(4, max(1, int(round(-$offset / $delay_ps))))}]
        for {set index 0} {$index < $count} {incr index} {
            set input  [clock_input $top]
            set net    [odb::dbNet_create $block "leaf_delay_net_$delays"]
            $net setSigType CLOCK
            set buffer [odb::dbInst_create $block $delay_master "leaf_delay_buffer_$delays"]
            [$buffer findITerm A] connect [$input getNet]
            [$buffer findITerm Y] connect $net
            $input disconnect
            $input connect $net
            $buffer setLocation {*}[[$block findInst $name] getLocation]
            $buffer setPlacementStatus PLACED
            set top $buffer
            incr delays
        }
        puts [format "leaf_balance: %s %.1f ps early, %d buffers ahead of it" $name [expr {-$offset}] $count]
    }

    # A late subtree gets a copy of the buffer that drives it, driven from
    # the same net and placed halfway to the subtree's top, so that the top
    # no longer shares the buffer's load. Copies beside the buffer piled up
    # and overflowed the incremental route (GRT-0116), and moving the top
    # one level up took out 60 to 70 ps on the gate tree, so the leaves
    # overshot. A copy shared by all late tops of one net fixed fewer of
    # them in a trial (87.1 against 72.2 ps of skew).
    foreach {name offset} $late {
        set top   [$block findInst $name]
        set input [clock_input $top]
        set upper [leaf_driver [$input getNet]]
        if {$upper eq "NULL" || ![regexp {^BUF} [[$upper getMaster] getName]]} {
            puts [format "leaf_balance: %s %.1f ps late at the top of the tree" $name $offset]
            continue
        }
        set net    [odb::dbNet_create $block "leaf_copy_net_$copies"]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block [$upper getMaster] "leaf_copy_buffer_$copies"]
        [$buffer findITerm A] connect [[$upper findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $input disconnect
        $input connect $net
        lassign [$upper getLocation] upper_x upper_y
        lassign [$top getLocation] top_x top_y
        $buffer setLocation [expr {($upper_x + $top_x) / 2}] [expr {($upper_y + $top_y) / 2}]
        $buffer setPlacementStatus PLACED
        incr copies
        puts [format "leaf_balance: %s %.1f ps late, a copy of %s" $name $offset [$upper getName]]
    }

    # Edits made in the database leave their nets marked stale in the
    # estimator, which only the placement estimate clears, and the repair
    # that follows refuses a stale state (EST-0104).
    global_connect
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    lassign [measure_leaves $block $corner] leaves mean
    puts "leaf_balance: after round $round, [leaf_summary $leaves $target], mean now [format %.1f $mean] ps"
}

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------

# The copies of the round above move a late subtree a whole level up, and
# on trial p (runs/run23_clock_trials.rst) four of them ended 61 to 71 ps
# early, while 200 gate copies and leaf buffers under subtrees that were
# not early as a whole stayed 20 to 60 ps before the target. Each leaf
# more than leaf_tolerance_ps early gets delay buffers ahead of the cell
# that drives it, placed at that cell; a leaf more than leaf_tolerance_ps
# late loses delay buffers that an earlier pass put ahead of it. The net
# above sees one buffer input in place of the leaf cell's clock input, so
# the other leaves keep their arrival, where the subtree edits of the
# round above changed the load of the nets above them. Each pass measures
# what one buffer gave on the leaves that it changed (the median), and the
# next pass counts with that delay. Input and memory leaves aim before the
# target, as above.
set leaf_tolerance_ps 8.0
set leaf_passes 3
set split_early_ps 25.0
set leaf_delays 0
set leaf_removed 0
set step_ps $delay_ps
set shifts [early_leaves $block $input_early_ps $memory_early_ps]

proc leaf_offset {leaves name target shifts} {
    set times [dict get $leaves $name]
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
    if {[dict exists $shifts $name]} {
        set offset [expr {$offset + [dict get $shifts $name]}]
    }
    return $offset
}

# The delay buffer that drives a leaf cell's clock input, else NULL
proc leaf_delay_ahead {inst} {
    set driver [leaf_driver [[clock_input $inst] getNet]]
    if {$driver ne "NULL" && [string match leaf_delay_buffer_* [$driver getName]]} {
        return $driver
    }
    return NULL
}

set splits 0
for {set pass 1} {$pass <= $leaf_passes} {incr pass} {
    set changed [dict create]
    set split_now 0
    set shifts [early_leaves $block $input_early_ps $memory_early_ps]
    global_route -start_incremental
    dict for {name times} $leaves {
        set offset [leaf_offset $leaves $name $target $shifts]
        if {abs($offset) <= $leaf_tolerance_ps} {
            continue
        }
        set top [$block findInst $name]
        if {![regexp {^(BUF|ICG)} [[$top getMaster] getName]]} {
            continue
        }
        # A driver whose net also feeds tree cells is not a leaf alone.
        set output [$top findITerm [expr {[string match ICG* [[$top getMaster] getName]] ? "GCLK" : "Y"}]]
        set mixed 0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|ICG|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                set mixed 1
            }
        }
        set count [expr {min(4, int(round(abs($offset) / $step_ps)))}]
        if {$count == 0} {
            continue
        }
        # A leaf cell more than split_early_ps early that also drives tree
        # cells keeps them, and its register and macro clock pins move to a
        # copy of it that it drives, placed at their centre: a leaf of its
        # own, which the next pass measures and corrects. A BUFx4 there
        # added 30 to 40 ps and left 86 leaves over 328 ps (trial t2).
        if {$mixed && $offset < 0 && $offset >= -$split_early_ps} {
            continue
        }
        if {$mixed && $offset < -$split_early_ps} {
            set net    [$output getNet]
            set split  [odb::dbInst_create $block [$top getMaster] "leaf_split_buffer_$splits"]
            set leaf   [odb::dbNet_create $block "leaf_split_net_$splits"]
            $leaf setSigType CLOCK
            set sum_x 0
            set sum_y 0
            set sinks 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set sink [$iterm getInst]
                if {[[$sink getMaster] isBlock]
                    || [regexp {^(SDF|DFF|ASYNC_DFF)} [[$sink getMaster] getName]]} {
                    lassign [$sink getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr sinks
                    $iterm disconnect
                    $iterm connect $leaf
                }
            }
            [$split findITerm A] connect $net
            [$split findITerm Y] connect $leaf
            $split setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
            $split setPlacementStatus PLACED
            incr splits
            incr split_now
            continue
        }
        if {$offset < 0} {
            for {set index 0} {$index < $count} {incr index} {
                set input  [clock_input $top]
                set net    [odb::dbNet_create $block "leaf_delay_net_$delays"]
                $net setSigType CLOCK
                set buffer [odb::dbInst_create $block $delay_master "leaf_delay_buffer_$delays"]
                [$buffer findITerm A] connect [$input getNet]
                [$buffer findITerm Y] connect $net
                $input disconnect
                $input connect $net
                $buffer setLocation {*}[[$block findInst $name] getLocation]
                $buffer setPlacementStatus PLACED
                incr delays
                incr leaf_delays
            }
            dict set changed $name [list $offset $count]
        } else {
            set removed 0
            while {$removed < $count} {
                set buffer [leaf_delay_ahead $top]
                if {$buffer eq "NULL"} {
                    break
                }
                set input [clock_input $top]
                set below [$input getNet]
                set above [[$buffer findITerm A] getNet]
                $input disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $below
                $input connect $above
                incr removed
                incr leaf_removed
            }
            if {$removed > 0} {
                dict set changed $name [list $offset [expr {-$removed}]]
            }
        }
    }
    global_connect
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    lassign [measure_leaves $block $corner] leaves mean

    # What one buffer gave, on the leaves that this pass changed
    set steps {}
    dict for {name change} $changed {
        lassign $change before count
        if {[dict exists $leaves $name]} {
            lappend steps [expr {([leaf_offset $leaves $name $target $shifts] - $before) / $count}]
        }
    }
    if {[llength $steps] >= 5} {
        set steps [lsort -real $steps]
        set step_ps [expr {max(5.0, [lindex $steps [expr {[llength $steps] / 2}]])}]
    }
    puts [format "leaf_balance: leaf pass %d, %d leaves changed, %d split, %s, mean now %.1f ps, %.1f ps a buffer" \
        $pass [dict size $changed] $split_now [leaf_summary $leaves $target] $mean $step_ps]
    if {[dict size $changed] + $split_now == 0} {
        break
    }
}
puts "leaf_balance: $leaf_delays delay buffers put ahead of leaves and $leaf_removed taken out again, $splits leaves split from tree cells"
puts "leaf_balance: $delays delay buffers, $copies buffer copies"

# Leaves after the balance, latest first
set report [open $::env(REPORTS_DIR)/leaf_balance.rpt w]
puts $report [format "target %.1f ps at %s, %s" $target $corner [leaf_summary $leaves $target]]
set rows {}
dict for {name times} $leaves {
    lappend rows [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] $name]
}
foreach row [lsort -real -decreasing -index 0 $rows] {
    puts $report [format "%8.1f %4d  %s" {*}$row]
}
close $report
