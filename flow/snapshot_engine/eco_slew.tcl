# ============================================================================
# eco_slew.tcl
# Slew and capacitance repair of one ECO round on its extracted wires
# ============================================================================

# A net routed again by the ECO takes a new path, which the ECO's repair
# could only estimate. On run 27 the scan enable net6740 (BUFx10, 107 pins)
# lost its wire because a kept wire reached a pin outside its access
# windows, and its new route gave 27 of its pins 327.7 ps at SS against
# the Liberty limit of 320 ps (278.2 ps before the ECO): sign-off's
# electrical check failed. On run 28 the gate upsizing of eco_clock.tcl
# (ICGx2 to ICGx4) loaded the enable nets of the ordering-table gates, such
# as the NOR2x1 that drives four ENA pins of table_entry[30] over about
# 65 um, and 48 ENA pins came out at up to 417.6 ps at SS: the ECO's repair
# had seen only 10 slew misses, since it estimates a net whose pins changed
# from its wire load.
#
# So each round reads the routed database eco_route<ECO_ROUND>.odb with the
# parasitics that eco_extract.tcl wrote for it, and:
# - with no slew or capacitance miss on them, or in the last round, places
#   the fill and writes 6_1_fill.odb, the ECO's result;
# - else repairs slew and capacitance with the ECO's margins, legalizes the
#   cells that this adds or resizes, routes their nets again, and writes
#   eco_route<ECO_ROUND + 1>.odb for the next round.
# This session never extracts, so the router's patches stay in every
# database that it writes (runs 29 and 30 lost them to an extraction in the
# session that wrote the result).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set last_round 4
if {![info exists ::env(ECO_ROUND)] || ![string is integer -strict $::env(ECO_ROUND)]
    || $::env(ECO_ROUND) < 1 || $::env(ECO_ROUND) > $last_round} {
    error "eco_slew: ECO_ROUND must be a round number from 1 to $last_round"
}
set round $::env(ECO_ROUND)
set name eco_route$round
set odb  $::env(RESULTS_DIR)/$name.odb
set spef $::env(RESULTS_DIR)/$name.spef
foreach file [list $odb $spef] {
    if {![file exists $file] || [file size $file] == 0} {
        error "eco_slew: $file is missing"
    }
}
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_FINAL_REPORT_TCL)

# As in eco.tcl: the budgets' reference register is chosen from the clock
# arrivals when the SDC is read, so the parasitics come first and are read
# again after.
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
puts "eco: $name: $slew_misses slew and $cap_misses capacitance misses on the extracted wires"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set changed {}
if {$slew_misses + $cap_misses > 0 && $round < $last_round} {
    set_dont_use $::env(DONT_USE_CELLS)
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

    set locations [dict create]
    foreach inst [$block getInsts] {
        dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    repair_design -slew_margin 5 -cap_margin 5 -verbose

    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {![dict exists $locations $inst_name]
            || [dict get $locations $inst_name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            lappend changed $inst
        }
    }
    puts "eco: round $round: [llength $changed] cells added or resized on the extracted wires"
}

if {[llength $changed] > 0} {
    # Cells that the repair left as they were are locked while the new and
    # resized ones are legalized, so that only those move.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched [dict create]
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[dict exists $locations $inst_name]
            && [dict get $locations $inst_name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $round: [dict size $touched] nets to route again after the slew repair"
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route[expr {$round + 1}]_drc.rpt -verbose 1
    write_db $::env(RESULTS_DIR)/eco_route[expr {$round + 1}].odb
    exit
}

if {$slew_misses + $cap_misses > 0} {
    if {$round == $last_round} {
        puts "eco: $name: the last round, so its misses are left to sign-off"
    } else {
        global_route -end_incremental -allow_congestion
        puts "eco: round $round: the repair changed no cell, so its misses are left to sign-off"
    }
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: the result is $name"
