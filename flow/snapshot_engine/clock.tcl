# ============================================================================
# clock.tcl
# Clock nets prepared for the tree builder
# ============================================================================

# The platform estimates clock wires at the M2 to M7 average. The tree is
# routed on M5 and above, so it is estimated on M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives the memories a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the clock net here,
# and post_cts.tcl gives each a buffer of its own on the register tree.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend ::memory_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
if {[llength $::memory_clock_pins] != 12} {
    error "clock: [llength $::memory_clock_pins] memory clock pins found, expected 12"
}
puts "clock: [llength $::memory_clock_pins] memory clock pins taken off the tree"

# ----------------------------------------------------------------------------
# AXI clock out of the build
# ----------------------------------------------------------------------------

# The tree builder finds no path through the generated clock on the AXI
# clock gate (CTS-0179) and delayed its branch by 25 buffers, 480 ps too
# late at the fast corner. The clock is deleted for the build, so the gate
# is balanced like every other, and post_cts.tcl reads the SDC again.
delete_generated_clock [get_clocks axi_clk]

# ----------------------------------------------------------------------------
# Clock gates copied by location
# ----------------------------------------------------------------------------

# Every clock gate but the AXI4-Lite one drives its flops directly through
# copies of itself placed among them, and the copies' clock pins are sinks
# of the tree, so no subtree hangs below a gate. Trees below the gates
# were the latest branches of run 21 (the set pipeline's rows and the
# pass-through stages, 30 to 50 ps after the mean), and the register tree
# took three delay buffers at its root to match them. The ordering table's
# 160 entry gates had no tree at all, because the placer follows the
# bit-sliced read logic and spreads a tag entry's flops over about 100 um
# (half perimeter), so subtrees put all their buffers at the table's centre
# (run 7).
#
# Each gate's flops are split into groups of at most gate_group_size within
# gate_group_span um (half perimeter), by halving along the longer side, and
# each group gets a copy of the gate at its centre. The copies share the
# gate's enable and test enable. On the run 16 placement a span of 16 um
# gave the table 1,133 gates and one of 40 um gave 440. A group of more
# than eight flops gets the stronger gate.
set ::small_gate  [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set ::large_gate  [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gate_group_size  20
set gate_group_span  [expr {40.0 * [$block getDbUnitsPerMicron]}]

proc gate_master {group} {
    return [expr {[llength $group] > 8 ? $::large_gate : $::small_gate}]
}

# sinks: {iterm x y} each; returns a list of such lists
proc split_sinks {sinks size span} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && $width + $height <= $span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                   [split_sinks [lrange $sorted $half end] $size $span]]
}

proc place_at_centre {inst sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]
        && ![string match u_axi_clock_gate.* [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] != 179} {
    error "clock: [llength $gates] clock gates found besides the AXI4-Lite one, expected 179"
}

set gate_copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] == 0} {
        error "clock: [$gate getName] drives no flop"
    }
    set groups [split_sinks $sinks $gate_group_size $gate_group_span]
    $gate swapMaster [gate_master [lindex $groups 0]]
    place_at_centre $gate [lindex $groups 0]

    set copy 0
    foreach group [lrange $groups 1 end] {
        incr copy
        set clone [odb::dbInst_create $block [gate_master $group] "[$gate getName]_copy$copy"]
        set net   [odb::dbNet_create $block "[$gated getName]_copy$copy"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        place_at_centre $clone $group
        incr gate_copies
    }
}
global_connect
puts "clock: $gate_copies copies of 179 clock gates, [expr {179 + $gate_copies}] gates drive their flops directly"

# The tree builder clusters the clock gates apart from the registers, four
# to a leaf buffer by default, which made a gate tree of five levels for
# the table's 440 gates. With clusters of 20 within 50 um one leaf buffer
# drove 20 copies of the row gates, 60 ps after the mean on the global-route
# estimate. Clusters of 10 within 30 um are used.
set tree_nets [list [[[$block findBTerm clk] getNet] getName] \
                    [[[[$block findInst u_axi_clock_gate.u_cell] findITerm GCLK] getNet] getName]]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -macro_clustering_size 10 -macro_clustering_max_diameter 30 \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
puts "clock: trees for [join $tree_nets { and }]"
