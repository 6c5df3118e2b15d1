# ============================================================================
# scan_stitch.tcl
# Sixteen scan chains ordered by placement
# ============================================================================

set block [ord::get_db_block]

# The pins are fixed at the floorplan, so the flow skips this step's own
# placement. A quick one here gives the flops their rough locations.
global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# ----------------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set chain_count 16
set flop_count  [llength $flops]
if {$flop_count < $chain_count} {
    error "scan_stitch: only $flop_count scan flops"
}

# Strips of equal flop count from west to east, each walked from north to
# south, so chain k starts near scan_in[k] and ends near scan_out[k].
set flops [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set members [lsort -integer -decreasing -index 1 [lrange $flops $first $last]]

    # No chain may end on a reset synchronizer's first stage, which the
    # crossing check rejects. Such a flop trades places with the one before.
    if {[regexp {_reset_sync\.stage1} [[lindex $members end 2] getName]]} {
        set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
    }
    lappend chains $members
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# A net that drives nothing goes with its driver, when that is a tie cell
# or a buffer, and so on up the chain of drivers.
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach driver $drivers {
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            error "scan_stitch: [$driver getName] drives a scan output and is no tie cell or buffer"
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_net $input
    }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }

    foreach flop [lindex $chains $chain] {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # scan_out is tied low until now, through a buffer that synthesis put
    # on each port. The buffer and its tie cell go with the old net, else
    # the netlist keeps a second driver on a net named after the port.
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        remove_dead_net $old_net
    }
    $scan_out connect $net
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %6s  %-40s %s" chain flops first last]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    puts $report [format "%-6d %6d  %-40s %s" $chain [llength $members] \
        [[lindex $members 0 2] getName] [[lindex $members end 2] getName]]
}
close $report
puts "scan_stitch: $flop_count flops in $chain_count chains"
