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
# Ordering table gates without a tree
# ----------------------------------------------------------------------------

# Each of the table's 160 entry gates clocks 14 or 26 flops spread over the
# whole table, so the trees built below them all had their buffers at the
# table's centre, and global routing overflowed there 14 times over. Those
# gates get no tree here, and post_cts.tcl gives each group of their flops
# a buffer of its own among them. A tree is built for every other clock
# net. The tag gates, with 26 flops each, are upsized to ICGx4, which puts
# both kinds of entry flop within 25 ps of the free registers.
set tag_gate    [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set tree_nets   [list [[[$block findBTerm clk] getNet] getName]]
set direct      0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match u_ordering_table.* [$inst getName]]} {
        if {[string match *.u_tag_gate.* [$inst getName]]} {
            $inst swapMaster $tag_gate
        }
        incr direct
    } else {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

# The tree builder puts a chain of delay buffers between the clk pin and
# the register tree (CTS-0033) to match the clock gates and the trees below
# them. Run 11 had four, about 55 ps at the typical corner (run 14
# parasitics). They also carry the clock from the pin at the north-east
# corner to the core centre, so they are kept.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
puts "clock: trees for [llength $tree_nets] nets, $direct ordering table gates drive their flops directly"
