# ============================================================================
# clock_balance.tcl
# Late gated branches moved up the register tree
# ============================================================================

# The tree builder balances the input of each clock gate against the free
# registers, so the registers behind a gate arrive later by the gate and
# the tree below it. On run 11 the 512-bit rows were clocked 93 ps after
# the format registers at SS (runs/run15_correlation.rst, path P1), which
# the merge loop paid in setup and the paths from free registers into the
# rows in hold. A gate whose registers arrive more than gate_late_ps after
# the mean of all registers, at either corner, has its clock pin moved to
# the net ahead of the buffer that drives it, one level up the tree. It is
# moved back if that leaves them more than gate_late_ps before the mean.
# The clocks must be propagated and the SDC read before this is sourced.
# The ordering table's gates drive their flops through local buffers and
# are left as they are.
set gate_late_ps 20.0

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Gates and their registers
# ----------------------------------------------------------------------------

proc gate_sinks {gate} {
    set pins {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend pins "[$inst getName]/CLK"
            }
        }
    }
    return $pins
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]
        && ![string match u_ordering_table.* [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] < 10} {
    error "clock_balance: only [llength $gates] clock gates found"
}

# Signed offset of a gate's registers from the mean, in ps, at the corner
# where it is largest; empty when none of them is clocked by clk.
proc gate_offset {pins} {
    set sums [dict create]
    set count 0
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || ![dict exists $::balance_latencies $pin]} {
            continue
        }
        incr count
        foreach {corner seconds} [dict get $::balance_latencies $pin] {
            if {![dict exists $sums $corner]} {
                dict set sums $corner 0.0
            }
            dict set sums $corner [expr {[dict get $sums $corner] + $seconds}]
        }
    }
    if {$count == 0} {
        return ""
    }
    set worst 0.0
    dict for {corner sum} $sums {
        set offset [expr {($sum / $count - [dict get $::balance_means $corner]) * 1e12}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set sinks [dict create]
foreach gate $gates {
    dict set sinks [$gate getName] [gate_sinks $gate]
}
set active $gates
set history [dict create]
set moves 0
for {set round 1} {$round <= 4 && [llength $active] > 0} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] clock_name ::balance_latencies ::balance_means
    if {[dict size $::balance_means] == 0} {
        error "clock_balance: no clock arrival measured for clk"
    }
    set next {}
    foreach gate $active {
        set name [$gate getName]
        set offset [gate_offset [dict get $sinks $name]]
        if {$offset eq ""} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        if {$offset < -$gate_late_ps && [dict exists $history $name]} {
            $clock_pin disconnect
            $clock_pin connect [lindex [dict get $history $name] end]
            puts [format "clock_balance: round %d, %s back down, %.1f ps early" $round $name [expr {-$offset}]]
            incr moves -1
            continue
        }
        if {$offset <= $gate_late_ps} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts [format "clock_balance: %s %.1f ps late at the top of the tree" $name $offset]
            continue
        }
        dict lappend history $name $net
        $clock_pin disconnect
        $clock_pin connect [[$driver findITerm A] getNet]
        puts [format "clock_balance: round %d, %s up from %s, %.1f ps late" $round $name [$net getName] $offset]
        incr moves
        lappend next $gate
    }
    set active $next
}
estimate_parasitics -placement
puts "clock_balance: $moves gate moves kept"
