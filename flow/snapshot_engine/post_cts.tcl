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
# Ordering table gates onto local buffers
# ----------------------------------------------------------------------------

# The table's 160 entry gates get no tree (clock.tcl), and each one's 14 or
# 26 flops lie up to 60 um from it. Driven directly, 3,201 of those clock
# pins had a slew over the 60 ps that sign-off allows at the typical corner,
# up to 197 ps (run 10, placement parasitics). Each gate's flops are split
# into groups of at most ten within 30 um (half perimeter), by halving
# along the longer side, and a group gets a buffer of its own at its centre,
# so that the buffers stand among the flops and not at the table's centre
# as the tree builder put them (run 7).
set group_buffer   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set group_size     10
set group_span     [expr {30.0 * [$block getDbUnitsPerMicron]}]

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

set group_count 0
set table_gates 0
foreach inst [$block getInsts] {
    if {![string match u_ordering_table.* [$inst getName]]
        || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr table_gates
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] == 0} {
        error "post_cts: [$inst getName] drives no flop"
    }
    set groups [split_sinks $sinks $group_size $group_span]
    if {[llength $groups] == 1} {
        continue
    }
    foreach group $groups {
        set net    [odb::dbNet_create $block "table_clock_net_$group_count"]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $group_buffer "table_clock_buffer_$group_count"]
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr group_count
    }
}
if {$table_gates != 160} {
    error "post_cts: $table_gates ordering table gates found, expected 160"
}
global_connect
puts "post_cts: $group_count buffers under the $table_gates ordering table gates"

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The SDC keeps its mode in a global variable, and the flow sources hooks
# inside a procedure, so it is read at global level.
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Late gated branches and scan chains
# ----------------------------------------------------------------------------

# Both measure the clock arrivals with the platform's wire estimate. The
# chains' ends are chosen among flops that arrive near the mean, so the
# reorder follows the balance and comes before the port registers are
# found.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(BLOCK_DIR)/clock_balance.tcl
source $::env(BLOCK_DIR)/scan_reorder.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Port registers against the mean clock arrival
# ----------------------------------------------------------------------------

# Sign-off holds every register on a port path within 5% of the period
# (62.5 ps) of the mean clock arrival at all registers of its clock, at
# every corner. The tree balances the clock gates' inputs against the free
# registers, so the gated 512- and 576-bit row registers come 30 to 75 ps
# after the mean and the free registers before it. The queues' output and
# pointer registers and part of the request skid buffers arrived 62 to 72 ps
# before the mean at the slow corner (run 10, placement parasitics), and
# two scan-chain ends of the write-row stage 71 ps after it (run 14
# sign-off). A port register more than port_early_ps before the mean at any
# corner gets a buffer ahead of its clock pin, shared by the port registers
# of its leaf net. The buffer is a BUFx4, since a BUFx2 on 19 to 27 of them
# reached 61 to 71 ps of slew at the typical corner (trial on the run 11
# placement). The check is repeated on the new tree.
#
# Port registers more than port_late_ps after the mean are only listed. On
# the run 11 placement they were the scan-chain ends of the write-row stage,
# whose whole gated tree arrives late, 81 to 83 ps after the mean with this
# estimate, and scan_reorder.tcl now ends no chain there. In trials on
# the run 11 placement, moving them one level up their tree put them on
# branch nets at up to 211 ps of slew, no leaf of the same tree within 30 um
# arrived 15 ps inside the limit, and a copy of the leaf buffer driven from
# the branch net made them later (81 to 98 ps in four rounds). The routed
# ECO moves them (eco_clock.tcl).
set port_early_ps   42.0
set port_late_ps    42.0
set port_buffer     BUFx4_ASAP7_75t_L

source $::env(BLOCK_DIR)/port_registers.tcl

set port_insts [port_registers $block]
if {[llength $port_insts] < 1000} {
    error "post_cts: only [llength $port_insts] port registers found"
}
set port_master [[ord::get_db] findMaster $port_buffer]
if {$port_master eq "NULL"} {
    error "post_cts: no cell $port_buffer"
}

# A buffer between a leaf net and some of its register clock pins, placed
# at their centre.
proc delay_clock_pins {block master net_name inst_names index} {
    set old  [$block findNet $net_name]
    set new  [odb::dbNet_create $block "port_clock_net_$index"]
    $new setSigType CLOCK
    set buffer [odb::dbInst_create $block $master "port_clock_buffer_$index"]
    set sum_x 0
    set sum_y 0
    foreach inst_name $inst_names {
        set inst  [$block findInst $inst_name]
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $new
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $new
    set count [llength $inst_names]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
}

# The leaf nets are routed on M2 to M4, not on M5 as clock.tcl estimates
# the tree, so the registers are measured with the platform's clock wire
# estimate (51 ohm/um against 19). With the M5 estimate the same registers
# stood 34 ps before the mean, with the platform's 72 ps (run 11 trial).
source $::env(PLATFORM_DIR)/setRC.tcl
set port_buffers 0
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] clock_name latencies means
    if {[dict size $means] == 0} {
        error "post_cts: no clock arrival measured for clk"
    }

    # early registers by leaf net, late ones
    set early [dict create]
    set late  {}
    set worst_early 0.0
    set worst_late  0.0
    foreach inst_name $port_insts {
        set pin [get_pins -quiet "$inst_name/CLK"]
        if {$pin eq "" || ![dict exists $latencies $pin]} {
            continue
        }
        set offsets {}
        foreach {corner seconds} [dict get $latencies $pin] {
            lappend offsets [expr {($seconds - [dict get $means $corner]) * 1e12}]
        }
        set worst_early [expr {max($worst_early, -[tcl::mathfunc::min {*}$offsets])}]
        set worst_late  [expr {max($worst_late, [tcl::mathfunc::max {*}$offsets])}]
        if {-[tcl::mathfunc::min {*}$offsets] > $port_early_ps} {
            set net [[[$block findInst $inst_name] findITerm CLK] getNet]
            dict lappend early [$net getName] $inst_name
        } elseif {[tcl::mathfunc::max {*}$offsets] > $port_late_ps} {
            lappend late $inst_name
        }
    }
    puts [format "post_cts: round %d, port registers from %.1f ps before to %.1f ps after the mean, %d leaf nets to delay, %d registers late" \
        $round $worst_early $worst_late [dict size $early] [llength $late]]
    if {[dict size $early] == 0} {
        break
    }

    dict for {net_name inst_names} $early {
        delay_clock_pins $block $port_master $net_name $inst_names $port_buffers
        incr port_buffers
    }
}
if {[dict size $early] > 0} {
    error "post_cts: port registers still more than $port_early_ps ps before the mean after six rounds"
}
foreach inst_name $late {
    puts "post_cts: $inst_name more than $port_late_ps ps after the mean, left to the routed ECO"
}
global_connect
puts "post_cts: $port_buffers port register clock buffers inserted"
set_wire_rc -clock -layer M5
detailed_placement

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
