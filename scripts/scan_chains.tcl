# ============================================================================
# scan_chains.tcl
# Scan chain lengths and inversions traced in a database
# ============================================================================

set chain_count 16

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain report of the stitch step
# ----------------------------------------------------------------------------

set expected [dict create]
set handle [open $::env(SCAN_REPORT)]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+\S+\s+\S+$} $line -> chain flops]} {
        dict set expected $chain $flops
    } elseif {$line ne "" && ![string match "chain *" $line]} {
        error "scan_chains: unread line in $::env(SCAN_REPORT): $line"
    }
}
close $handle
if {[dict size $expected] != $chain_count} {
    error "scan_chains: $::env(SCAN_REPORT) lists [dict size $expected] chains"
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the number of inverters on the way. Functional loads
# of the same net are passed over.
proc scan_stops {net} {
    set stops {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net inversions]
        if {[$net getId] in $seen} {
            continue
        }
        lappend seen [$net getId]
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
                lappend stops [list port $chain $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend stops [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set onward [[$inst findITerm Y] getNet]
                if {$onward ne "NULL"} {
                    lappend queue $onward [expr {$inversions + [string match INV* $master]}]
                }
            }
        }
    }
    return $stops
}

set rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        error "scan_chains: scan_in\[$chain\] is not connected"
    }
    set flops 0
    set inversions 0
    set members {}
    while {1} {
        set stops [scan_stops $net]
        if {[llength $stops] != 1} {
            error "scan_chains: chain $chain has [llength $stops] scan successors after $flops flops on net [$net getName]"
        }
        lassign [lindex $stops 0] kind target inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            break
        }
        if {[dict exists $members [$target getId]]} {
            error "scan_chains: chain $chain loops back to [$target getName]"
        }
        dict set members [$target getId] 1
        incr flops

        # SDFH and SDFL have only QN, so every flop inverts
        incr inversions
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan_chains: [$target getName] has no QN net"
        }
    }
    lappend rows [list $chain [dict get $expected $chain] $flops [expr {$inversions % 2}] $target]
}

# ----------------------------------------------------------------------------
# Table for the bench and summary
# ----------------------------------------------------------------------------

# Each line of the table holds {inversion, length[15:0]} in hex, with the
# length from the stitch report and the inversion from the trace.
set table   [open $::env(SCAN_TABLE) w]
set summary [open $::env(SCAN_SUMMARY) w]
puts $summary [format "%-6s %8s %8s %9s  %s" chain expected traced inversion end]
foreach row $rows {
    lassign $row chain length flops inversion end
    puts $table [format "%05x" [expr {($inversion << 16) | $length}]]
    puts $summary [format "%-6d %8d %8d %9d  scan_out\[%d\]" $chain $length $flops $inversion $end]
}
close $table
close $summary
puts "scan_chains: [llength $rows] chains traced"
