# ============================================================================
# eco_clock.tcl
# Late port registers and slow clock leaves on the routed block
# ============================================================================

# Runs in eco.tcl with sign-off's parasitics read and the SDC sourced.
# Every net whose pins change is listed in ::eco_changed_nets, so that
# eco.tcl routes it again.

set block [ord::get_db_block]
set ::eco_changed_nets {}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Late port registers
# ----------------------------------------------------------------------------

# Sign-off on run 11 found two port registers of the write-row stage 71 ps
# after the mean clock arrival at the slow corner, against 62.5 ps. The
# 512-bit row has a gated tree of its own, deeper than the free registers'.
# A port register more than port_late_ps after the mean at any corner is
# moved from its leaf net to the net ahead of the leaf buffer, which saves
# that buffer's delay.
# Only ECO_SCOPE = full moves them: on run 16 the 17 registers that this
# threshold took lay inside the 62.5 ps window, and their branch net then
# slowed a leaf below it by 50 ps at FF (runs/run18_eco.rst).
set port_late_ps 45.0
source $::env(BLOCK_DIR)/port_registers.tcl
set move_ports [expr {$::env(ECO_SCOPE) eq "full"}]

lassign [::clock_arrival::measure clk] clock_name latencies means
if {[dict size $means] == 0} {
    error "eco_clock: no clock arrival measured for clk"
}
set moved 0
foreach inst_name [expr {$move_ports ? [port_registers $block] : {}}] {
    set pin [get_pins -quiet "$inst_name/CLK"]
    if {$pin eq "" || ![dict exists $latencies $pin]} {
        continue
    }
    set late 0
    foreach {corner seconds} [dict get $latencies $pin] {
        if {($seconds - [dict get $means $corner]) * 1e12 > $port_late_ps} {
            set late 1
        }
    }
    if {!$late} {
        continue
    }
    set iterm  [[$block findInst $inst_name] findITerm CLK]
    set leaf   [$iterm getNet]
    set driver [clock_driver $leaf]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        error "eco_clock: $inst_name is not driven by a clock buffer"
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
    lappend ::eco_changed_nets $leaf $upper
    incr moved
    puts "eco_clock: $inst_name moved from [$leaf getName] to [$upper getName]"
}
puts "eco_clock: $moved late port registers moved up the tree"

# ----------------------------------------------------------------------------
# Slow leaves
# ----------------------------------------------------------------------------

# Sign-off read up to 88 ps of clock slew at the typical corner on 20
# register clock pins of the free tree, against 60 ps, on leaves whose
# wires are longer once routed than the tree builder estimated (106 ps at
# the slow corner for 88 at the typical one). A leaf with
# a register clock pin slower than leaf_slew_ps at the slow corner is split
# in two halves along its longer side, and the second half gets a copy of
# the leaf buffer at its centre. The leaf buffer itself moves to the centre
# of the half that it keeps: on run 16 the slow AXI4-Lite leaf
# (clkbuf_2_1_0_axi_clk) stood 14 to 37 um north of all its 19 registers.
set leaf_slew_ps 65.0

set slow_leaves [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $leaf_slew_ps} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set slow_leaves [$net getName] $net
}

# A slow leaf driven by a copy of a clock gate gets the next larger gate
# instead, since a split would need a third copy of the gate with its
# enables. On run 27 the routed block had 157 such leaves over 65 ps at
# SS; at TT the flow's extraction read up to 67.0 ps on ICGx2 copies that
# drive five to eight flip-flops (runs/run27_leaf_balance_routed.rst).
set larger_gate [dict create ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L \
                             ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L]
set split 0
set upsized 0
dict for {name net} $slow_leaves {
    set driver [clock_driver $net]
    if {$driver ne "NULL" && [dict exists $larger_gate [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        set master [[ord::get_db] findMaster [dict get $larger_gate [[$gate getMaster] getName]]]
        if {$master eq "NULL"} {
            error "eco_clock: no master [dict get $larger_gate [[$gate getMaster] getName]]"
        }
        $gate swapMaster $master
        foreach iterm [$gate getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend ::eco_changed_nets [$iterm getNet]
            }
        }
        incr upsized
        continue
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        puts "eco_clock: $name is not driven by a buffer, left as it is"
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] < 2} {
        continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [lrange $sorted [expr {[llength $sorted] / 2}] end]

    set leaf_buffer [$driver getInst]
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] "eco_clock_buffer_$split"]
    set copy_net [odb::dbNet_create $block "eco_clock_net_$split"]
    $copy_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach sink $half {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
    }
    set kept [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]]
    set kept_x 0
    set kept_y 0
    foreach sink $kept {
        lassign $sink iterm x y
        incr kept_x $x
        incr kept_y $y
    }
    $leaf_buffer setLocation [expr {$kept_x / [llength $kept]}] [expr {$kept_y / [llength $kept]}]
    $leaf_buffer setPlacementStatus PLACED
    set upper [[$leaf_buffer findITerm A] getNet]
    [$copy findITerm A] connect $upper
    [$copy findITerm Y] connect $copy_net
    $copy setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
    $copy setPlacementStatus PLACED
    lappend ::eco_changed_nets $net $upper $copy_net
    incr split
}
puts "eco_clock: [dict size $slow_leaves] slow leaves, $split split, $upsized gates made larger"
global_connect
