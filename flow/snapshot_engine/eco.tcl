# ============================================================================
# eco.tcl
# Power grid, clock, slew, setup and hold repair on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_FINAL_REPORT_TCL)


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The finish stage's OpenRCX extraction, read for each corner. Extracted
# here with one process corner, it reached the slow corner alone, and the
# first ECO of run 16 repaired against +127 ps of setup where that
# extraction gives +26 ps. Sign-off's own extraction is not read, so that
# the ECO comes out the same from a clean build, and it agreed with
# OpenRCX within 1.3 ps on run 11 (runs/run15_correlation.rst).
foreach corner {slow fast} {
    read_spef -corner $corner $source_dir/6_final.spef
}

# The budgets' reference register is chosen from the clock arrivals when
# the SDC is read, so the parasitics come first and are read again after.
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1
foreach corner {slow fast} {
    read_spef -corner $corner $source_dir/6_final.spef
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# With ECO_SCOPE = grid only the power grid changes, and no signal is
# routed again. repair adds the clock leaves and the slew, setup and hold
# repairs; full also moves late port registers (eco_clock.tcl).
set block [ord::get_db_block]
if {![info exists ::env(ECO_SCOPE)] || $::env(ECO_SCOPE) ni {grid repair full}} {
    error "eco: ECO_SCOPE must be grid, repair or full"
}
if {$::env(ECO_SCOPE) eq "grid"} {
    source $::env(BLOCK_DIR)/eco_grid.tcl
    file mkdir $::env(RESULTS_DIR)
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
source $::env(BLOCK_DIR)/eco_clock.tcl
source $::env(BLOCK_DIR)/eco_grid.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Slew first, since routed nets can pass the Liberty limit that the
# estimates before routing kept them under (22 pins at 330 ps on run 16).
# The margins are for the wires of new cells, which have no parasitics
# until they are routed. Setup is then repaired with a margin, and hold
# last.
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Cells that the repair left as they were are locked while the new and
# resized ones are legalized, so that only those move and the wires of the
# rest stay.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations $name]
        && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] cells held in place"

# Nets whose pins were added, resized or moved lose their wires, so the
# detailed router takes them up again from the new guides.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $::eco_changed_nets {
    if {![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

# ----------------------------------------------------------------------------
# Kept wires on pins
# ----------------------------------------------------------------------------

# The detailed router's first pass over a routed block keeps the wires it
# finds and works in windows of 7 by 7 routing cells. A kept wire that ends
# on a pin inside a window holding none of that pin's access points stops it
# with DRT-1231. On run 11 two scan enable wires end on the M2 bar inside an
# SDFHx1 right on a window edge (net7449 at x = 103.74 um, net7475 at
# 123.69 um), so every such net loses its wire and is routed again.
set grid     [$block getGCellGrid]
set grid_x   [$grid getGridX]
set grid_y   [$grid getGridY]
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
set window_x [expr {7 * ([lindex $grid_x 1] - $origin_x)}]
set window_y [expr {7 * ([lindex $grid_y 1] - $origin_y)}]

proc windows {coordinate origin size} {
    set index [expr {($coordinate - $origin) / $size}]
    if {($coordinate - $origin) % $size == 0} {
        return [list [expr {$index - 1}] $index]
    }
    return [list $index]
}

set decoder [odb::dbWireDecoder]
proc wire_points {decoder wire} {
    set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set corners [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
    $decoder begin $wire
    set points {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $starts} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode in $corners} {
            lassign [$decoder getPoint] x y
            lappend points [list $x $y $layer]
        } elseif {$opcode in $vias} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top    [[$via getTopLayer] getName]
            lappend points [list $x $y $bottom] [list $x $y $top]
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }
    return $points
}

# Access points are stored per cell pin, relative to the placed cell. The
# block does not tell which of a pin's patterns an instance uses, so the
# points of all of them that fall on the pin's shapes are taken.
set access [dict create]
foreach point [$block getAccessPoints] {
    set mpin [$point getMPin]
    if {$mpin ne "NULL"} {
        dict lappend access $mpin [list {*}[$point getPoint] [[$point getLayer] getName]]
    }
}
if {[dict size $access] == 0} {
    error "eco: no pin access points stored in $source_dir/6_final.odb"
}

set stranded {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }

    # Only pins that cross a window edge can be reached outside their
    # access points' windows.
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {[windows [$box xMin] $origin_x $window_x] eq [windows [$box xMax] $origin_x $window_x]
            && [windows [$box yMin] $origin_y $window_y] eq [windows [$box yMax] $origin_y $window_y]} {
            continue
        }
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        set cell [[$iterm getInst] getBBox]
        set reach {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            if {![dict exists $access $mpin]} {
                continue
            }
            foreach point [dict get $access $mpin] {
                lassign $point x y layer
                set x [expr {[$cell xMin] + $x}]
                set y [expr {[$cell yMin] + $y}]
                foreach shape $shapes {
                    lassign $shape shape_layer x0 y0 x1 y1
                    if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        foreach column [windows $x $origin_x $window_x] {
                            foreach row [windows $y $origin_y $window_y] {
                                dict set reach "$column,$row" 1
                            }
                        }
                        break
                    }
                }
            }
        }
        lappend pins [list $iterm $shapes $reach]
    }
    if {[llength $pins] == 0} {
        continue
    }

    set found 0
    foreach point [wire_points $decoder [$net getWire]] {
        lassign $point x y layer
        foreach pin $pins {
            lassign $pin iterm shapes reach
            foreach shape $shapes {
                lassign $shape shape_layer x0 y0 x1 y1
                if {$shape_layer ne $layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
                    continue
                }
                foreach column [windows $x $origin_x $window_x] {
                    foreach row [windows $y $origin_y $window_y] {
                        if {![dict exists $reach "$column,$row"]} {
                            set found 1
                        }
                    }
                }
                break
            }
            if {$found} {
                puts [format "eco: %s reaches %s/%s at (%.3f, %.3f) um on %s" [$net getName] \
                    [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                    [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                    [expr {double($y) / [$block getDbUnitsPerMicron]}] $layer]
                break
            }
        }
        if {$found} {
            lappend stranded $net
            dict set touched [$net getName] $net
            break
        }
    }
}
puts "eco: [llength $stranded] kept nets reach a pin outside its access windows"

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

# The kept wires fill some global routing edges past their capacity, as
# the detailed router may, and the incremental route of run 16 then stopped
# with GRT-0116 on 84 nets. The detailed router resolves such edges.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# The routed database
# ----------------------------------------------------------------------------

# Slew and capacitance are repaired once more on the extracted wires by
# eco_extract.tcl and eco_slew.tcl, in sessions of their own: the
# extraction drops the detailed router's patches (minimum-area and
# end-of-line fills) from the database that it runs on, and on runs 29 and
# 30 the database written after it gave 21,694 routing violations at
# sign-off. So this session writes the routed database, and no database
# that has been extracted is written again.
file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/eco_route1.odb
