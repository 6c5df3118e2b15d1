# ============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf after the tree
# ============================================================================

# Chains are stitched by location before the tree exists. On run 11, 3,466
# of the 3,625 scan inputs that needed hold buffers took their data from a
# flop on another leaf net, and 63% of all hold buffers sat on scan paths.
# Each chain keeps its length and its ports, and its inner flops are dealt
# to it by leaf and ordered leaf by leaf, so that neighbours share a leaf
# wherever they can (see "Chains regrouped by leaf" below).
#
# A chain's two ends are port registers of scan_in and scan_out, which
# sign-off holds within 62.5 ps of the mean clock arrival. Flops behind some
# clock gates, such as the 512-bit write row, arrive 60 to 80 ps after it,
# and the port buffers of post_cts.tcl can only delay early ones. Each end
# is therefore the flop nearest the old end that arrives within end_window
# of the mean at every corner. The clocks must be propagated and the SDC
# read before this file is sourced.
set end_window_ps 30.0

set block [ord::get_db_block]
set chain_count 16

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# The flop whose scan input a net reaches, through buffers that repair put
# on the way, or the scan_out port, else nothing. Functional loads are
# passed over.
proc next_stop {net chain} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[$net getId] in $seen} {
            continue
        }
        lappend seen [$net getId]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                return port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc trace_chain {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {1} {
        set stop [next_stop $net $chain]
        if {$stop eq "port"} {
            return $members
        }
        if {$stop eq ""} {
            error "scan_reorder: chain $chain ends at net [$net getName] without reaching scan_out"
        }
        lappend members $stop
        set net [[$stop findITerm QN] getNet]
    }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# Nearest neighbour among the flops of one leaf, from a point.
proc walk_group {insts x y} {
    set order {}
    while {[llength $insts] > 0} {
        set best 0
        set best_distance [distance [lindex $insts 0] $x $y]
        for {set index 1} {$index < [llength $insts]} {incr index} {
            set here [distance [lindex $insts $index] $x $y]
            if {$here < $best_distance} {
                set best $index
                set best_distance $here
            }
        }
        set inst [lindex $insts $best]
        set insts [lreplace $insts $best $best]
        lappend order $inst
        lassign [$inst getLocation] x y
    }
    return $order
}

# Leaves are taken in nearest-neighbour order too, measured to their
# nearest flop, and each is walked whole before the next.
proc order_inner {inner start_x start_y} {
    set groups [dict create]
    foreach inst $inner {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    set x $start_x
    set y $start_y
    while {[dict size $groups] > 0} {
        set best ""
        set best_distance 0
        dict for {leaf insts} $groups {
            foreach inst $insts {
                set here [distance $inst $x $y]
                if {$best eq "" || $here < $best_distance} {
                    set best $leaf
                    set best_distance $here
                }
            }
        }
        set walked [walk_group [dict get $groups $best] $x $y]
        dict unset groups $best
        set order [concat $order $walked]
        lassign [[lindex $walked end] getLocation] x y
    }
    return $order
}

# Largest distance of a flop's clock arrival from the mean, in ps.
proc arrival_offset {inst} {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq "" || ![dict exists $::scan_latencies $pin]} {
        return 1e9
    }
    set offset 0.0
    foreach {corner seconds} [dict get $::scan_latencies $pin] {
        set offset [expr {max($offset, abs($seconds - [dict get $::scan_means $corner]) * 1e12)}]
    }
    return $offset
}

# The member nearest an old end that arrives within the window, else the
# one nearest the mean, never a reset synchronizer's first stage, which the
# crossing check rejects at a chain's end.
proc chain_end {members old window} {
    lassign [$old getLocation] x y
    set best ""
    set best_distance 0
    set closest ""
    set closest_offset 0
    foreach inst $members {
        if {[regexp {_reset_sync\.stage1} [$inst getName]]} {
            continue
        }
        set offset [arrival_offset $inst]
        if {$closest eq "" || $offset < $closest_offset} {
            set closest $inst
            set closest_offset $offset
        }
        if {$offset > $window} {
            continue
        }
        set here [distance $inst $x $y]
        if {$best eq "" || $here < $best_distance} {
            set best $inst
            set best_distance $here
        }
    }
    if {$best eq ""} {
        return $closest
    }
    return $best
}

# The scan_out port, or the input of the port buffer that drives it, on
# one net moves to another net.
proc move_port_load {from to chain} {
    foreach bterm [$from getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
            $bterm disconnect
            $bterm connect $to
            return
        }
    }
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set buffer_out [[[$iterm getInst] findITerm Y] getNet]
        if {$buffer_out ne "NULL" && [next_stop $buffer_out $chain] eq "port"} {
            $iterm disconnect
            $iterm connect $to
            return
        }
    }
    error "scan_reorder: no path from [$from getName] to scan_out\[$chain\]"
}

proc leaf_changes {members} {
    set changes 0
    for {set index 1} {$index < [llength $members]} {incr index} {
        set before [[[lindex $members [expr {$index - 1}]] findITerm CLK] getNet]
        set here   [[[lindex $members $index] findITerm CLK] getNet]
        if {$before ne $here} {
            incr changes
        }
    }
    return $changes
}

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------

# A repair buffer left driving nothing goes, with its input net when that
# net is left without loads.
proc remove_idle_buffers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {$loads > 0} {
        return
    }
    foreach driver $drivers {
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return
        }
    }
    foreach driver $drivers {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {$input ne "NULL"} {
            remove_idle_buffers $input
        }
    }
    odb::dbNet_destroy $net
}

estimate_parasitics -placement
# Hooks are sourced inside a procedure, so the arrivals are kept globally.
lassign [::clock_arrival::measure clk] clock_name ::scan_latencies ::scan_means
if {[dict size $::scan_means] == 0} {
    error "scan_reorder: no clock arrival measured for clk"
}

# ----------------------------------------------------------------------------
# Chains regrouped by leaf
# ----------------------------------------------------------------------------

# Every chain is traced before any is changed. Chain k keeps its length,
# its scan_in and scan_out ports and an end near each old end, but its
# inner flops are taken afresh: the leaves are ranked by the x of their
# centre (the chains were stitched in strips from west to east) and dealt
# out whole in that order, so that a leaf is cut only where a chain fills
# up, at most once a chain. Stitched in strips of 10 um, a leaf of up to
# 40 um lay across two to four chains, and 1,925 of the links between
# neighbours changed leaf after the reorder within chains (run 25).
set chains {}
set flop_total   0
set before_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [trace_chain $block $chain]
    if {[llength $members] < 3} {
        error "scan_reorder: chain $chain has [llength $members] flops"
    }
    incr flop_total [llength $members]
    incr before_total [leaf_changes $members]
    lappend chains $members
}

# Ends first, from the whole pool, nearest the old ones
set pool [concat {*}$chains]
set firsts {}
set lasts  {}
set moved_ends 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set first [chain_end $pool [lindex $members 0] $end_window_ps]
    set pool  [lsearch -all -inline -not -exact $pool $first]
    set last  [chain_end $pool [lindex $members end] $end_window_ps]
    set pool  [lsearch -all -inline -not -exact $pool $last]
    lappend firsts $first
    lappend lasts $last
    if {$first ne [lindex $members 0] || $last ne [lindex $members end]} {
        incr moved_ends
    }
}

# Leaves of the inner pool by the x of their centre
set groups [dict create]
foreach inst $pool {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set ranked {}
dict for {leaf insts} $groups {
    set sum 0
    foreach inst $insts {
        incr sum [lindex [$inst getLocation] 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $insts]}] $leaf]
}
set dealt {}
foreach entry [lsort -real -index 0 $ranked] {
    set insts [dict get $groups [lindex $entry 1]]
    set xs {}
    foreach inst $insts {
        lappend xs [list [lindex [$inst getLocation] 0] $inst]
    }
    foreach pair [lsort -integer -index 0 $xs] {
        lappend dealt [lindex $pair 1]
    }
}
set orders {}
set start 0
set cut_leaves 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set quota [expr {[llength [lindex $chains $chain]] - 2}]
    set inner [lrange $dealt $start [expr {$start + $quota - 1}]]
    set start [expr {$start + $quota}]
    if {$start < [llength $dealt] && [[[lindex $dealt $start] findITerm CLK] getNet]
        eq [[[lindex $dealt [expr {$start - 1}]] findITerm CLK] getNet]} {
        incr cut_leaves
    }
    set first [lindex $firsts $chain]
    lassign [$first getLocation] x y
    set ordered [concat [list $first] [order_inner $inner $x $y] [list [lindex $lasts $chain]]]
    if {[llength $ordered] != [llength [lindex $chains $chain]]} {
        error "scan_reorder: chain $chain has [llength $ordered] flops after regrouping, [llength [lindex $chains $chain]] before"
    }
    lappend orders $ordered
}
if {$start != [llength $dealt]} {
    error "scan_reorder: $start of [llength $dealt] inner flops dealt to the chains"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The nets from the scan_in ports and the outputs that lead to scan_out are
# taken before any scan input moves. Buffers left idle go at the end, once
# every scan input has its new net.
set in_nets  {}
set out_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend in_nets  [[[lindex $chains $chain 0] findITerm SI] getNet]
    lappend out_nets [[[lindex $chains $chain end] findITerm QN] getNet]
}
set old_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set ordered [lindex $orders $chain]
    for {set index 0} {$index < [llength $ordered]} {incr index} {
        set scan_input [[lindex $ordered $index] findITerm SI]
        set net [expr {$index == 0 ? [lindex $in_nets $chain]
                       : [[[lindex $ordered [expr {$index - 1}]] findITerm QN] getNet]}]
        if {[$scan_input getNet] ne $net} {
            if {[$scan_input getNet] ne "NULL"} {
                lappend old_nets [[$scan_input getNet] getName]
            }
            $scan_input disconnect
            $scan_input connect $net
        }
    }
    set new_out [[[lindex $ordered end] findITerm QN] getNet]
    if {[lindex $out_nets $chain] ne $new_out} {
        move_port_load [lindex $out_nets $chain] $new_out $chain
    }
}
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_idle_buffers $net
    }
}

# Each chain must trace to its new members, in order.
set after_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set traced [trace_chain $block $chain]
    if {$traced ne [lindex $orders $chain]} {
        error "scan_reorder: chain $chain traces [llength $traced] flops, not the [llength [lindex $orders $chain]] stitched"
    }
    incr after_total [leaf_changes $traced]
}
puts "scan_reorder: $flop_total flops in $chain_count chains, leaf changes between neighbours $before_total before and $after_total after, $cut_leaves leaves cut between chains, $moved_ends chains with new ends"
