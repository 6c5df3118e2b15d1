# ============================================================================
# flow_checks.tcl
# Constraints, macros and supplies of a placed stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
load_design $stage.odb 2_floorplan.sdc

if {[info exists ::env(CHECK_REPORT)]} {
    set report_file $::env(CHECK_REPORT)
} else {
    set report_file $::env(REPORTS_DIR)/flow_checks.rpt
}
set report [open $report_file w]
set failures 0

proc verdict {name faults} {
    global report failures
    if {[llength $faults] == 0} {
        puts $report "PASS $name"
        return
    }
    incr failures
    puts $report "FAIL $name: [llength $faults]"
    foreach fault [lrange $faults 0 19] {
        puts $report "     $fault"
    }
}

# ============================================================================
# Constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set setup_file $::env(REPORTS_DIR)/flow_checks_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $setup_file
set handle [open $setup_file r]
set lines [split [string trim [read $handle]] "\n"]
close $handle
# check_setup counts an endpoint as unconstrained when its only path starts
# at an unclocked pin, as the reset inputs do under their set_max_delay.
# Such an endpoint passes when a path-delay bound reaches it.
set faults {}
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
        continue
    }
    set pin [get_pins -quiet $line]
    if {$pin ne ""} {
        set bounded 0
        foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 10] {
            if {[$path_end is_path_delay]} {
                set bounded 1
            }
        }
        if {$bounded} {
            continue
        }
    }
    lappend faults $line
}
verdict "unconstrained endpoints, clocks and loops" $faults

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each stage reads the SDC written by the one before, which keeps only what
# matched. The committed file is therefore read once more, and every
# object query in it is counted.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
    rename $command original_$command
    proc $command {args} [format {
        set found [original_%s {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "%s $args"
        }
        return $found
    } $command $command]
}
read_sdc $::env(BLOCK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
    rename $command {}
    rename original_$command $command
}
verdict "constraints that match nothing" $unmatched

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set grid  [expr {round(0.001 * $dbu)}]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend faults "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 10} {
    lappend faults "[llength $boxes] macros, expected 10"
}
verdict "macro legality" $faults

# ============================================================================
# Supplies
# ============================================================================

# Before detailed placement the cells sit off the rows, so the grid alone
# is traced and the cells' supply pins are checked by their nets.
set grid_options {}
if {[string match *place_gp $stage]} {
    set grid_options -floorplanning
}
set faults {}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name {*}$grid_options} message]} {
        lappend faults "$net_name: $message"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
    }
}
verdict "supply connections" $faults

# ============================================================================
# Verdict
# ============================================================================

puts $report [expr {$failures == 0 ? "RESULT PASS" : "RESULT FAIL"}]
close $report
