# ============================================================================
# eco_grid.tcl
# Second set of M8 and M9 straps on the routed block
# ============================================================================

# Sign-off's static drop on the routed block of run 11 was 21.0 mV on VDD
# and 36.2 mV on VSS against 21 mV. The VSS bumps nearest the west edge
# stand 49 um from it, and the current of the west strip runs 40 um along
# M8 pairs 21.6 um apart. No signal is routed above M7, so a second pair of
# M8 straps is added halfway between the existing ones, and a second pair of
# M9 straps between those, with the grid's own vias copied to every new
# crossing. Every new strap has its rail's width and spacing.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set grid_shift [dict create M8 [list 0 [expr {round(10.8 * $dbu)}]] \
                            M9 [list [expr {round(5.4 * $dbu)}] 0]]
set rail_spacing [expr {round(0.4 * $dbu)}]

# ----------------------------------------------------------------------------
# Existing shapes
# ----------------------------------------------------------------------------

proc rail_shapes {block rail} {
    set shapes [dict create]
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    continue
                }
                set key "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
                dict lappend shapes $key [list $via {*}[$box getViaXY]]
            } else {
                dict lappend shapes [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc clear_of {box boxes spacing} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other u0 v0 u1 v1
        if {$x0 < $u1 + $spacing && $u0 < $x1 + $spacing && $y0 < $v1 + $spacing && $v0 < $y1 + $spacing} {
            return 0
        }
    }
    return 1
}

set shapes [dict create]
foreach rail {VDD VSS} {
    dict set shapes $rail [rail_shapes $block $rail]
}

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

# The full-length straps of a layer are shifted, and a copy is kept where
# it stays inside the layer's extent and clear of every existing shape of
# the layer. The macro grid's short M8 pieces near y = 37 and 127 um have
# via arrays of their own, and copies beside them broke the V7 and V8
# spacing rules (grid-only ECO on run 11, 315 and 1,311 markers), as did
# via copies that landed on those pieces (run 13).
set added [dict create VDD {M8 {} M9 {}} VSS {M8 {} M9 {}}]
foreach layer {M8 M9} {
    lassign [dict get $grid_shift $layer] dx dy
    set all {}
    foreach rail {VDD VSS} {
        lappend all {*}[dict get $shapes $rail $layer]
    }
    set low_x  [tcl::mathfunc::min {*}[lmap box $all {lindex $box 0}]]
    set low_y  [tcl::mathfunc::min {*}[lmap box $all {lindex $box 1}]]
    set high_x [tcl::mathfunc::max {*}[lmap box $all {lindex $box 2}]]
    set high_y [tcl::mathfunc::max {*}[lmap box $all {lindex $box 3}]]
    foreach rail {VDD VSS} {
        set longest 0
        foreach box [dict get $shapes $rail $layer] {
            lassign $box x0 y0 x1 y1
            set longest [expr {max($longest, max($x1 - $x0, $y1 - $y0))}]
        }
        set other [expr {$rail eq "VDD" ? "VSS" : "VDD"}]
        set swire [lindex [[$block findNet $rail] getSWires] 0]
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        foreach box [dict get $shapes $rail $layer] {
            lassign $box x0 y0 x1 y1
            if {max($x1 - $x0, $y1 - $y0) < $longest} {
                continue
            }
            set new [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
            lassign $new n0 m0 n1 m1
            if {$n0 < $low_x || $m0 < $low_y || $n1 > $high_x || $m1 > $high_y} {
                continue
            }
            set others [concat $all [dict get $added $other $layer]]
            if {![clear_of $new $others $rail_spacing]} {
                continue
            }
            odb::dbSBox_create $swire $tech_layer $n0 $m0 $n1 $m1 STRIPE
            dict set added $rail $layer [concat [dict get $added $rail $layer] [list $new]]
        }
    }
}

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

# Each via of the grid between M7 and M8, or M8 and M9, is copied by the
# shifts of the new straps wherever both its layers now have a strap of the
# rail and no via stands there yet.
set vias 0
foreach rail {VDD VSS} {
    set swire [lindex [[$block findNet $rail] getSWires] 0]
    # Vias land on M8 and M9 only where a full-length strap runs, never on
    # the macro grid's short M8 pieces, whose own vias stand close by.
    set metal [dict create M7 [dict get $shapes $rail M7]]
    foreach layer {M8 M9} {
        set boxes [dict get $added $rail $layer]
        set longest 0
        foreach box [dict get $shapes $rail $layer] {
            lassign $box x0 y0 x1 y1
            set longest [expr {max($longest, max($x1 - $x0, $y1 - $y0))}]
        }
        foreach box [dict get $shapes $rail $layer] {
            lassign $box x0 y0 x1 y1
            if {max($x1 - $x0, $y1 - $y0) == $longest} {
                lappend boxes $box
            }
        }
        dict set metal $layer $boxes
    }
    lassign [dict get $grid_shift M8] - m8_dy
    lassign [dict get $grid_shift M9] m9_dx -
    foreach {pair bottom top shifts} [list M7-M8 M7 M8 [list [list 0 $m8_dy]] \
                                          M8-M9 M8 M9 [list [list $m9_dx 0] [list 0 $m8_dy] [list $m9_dx $m8_dy]]] {
        set taken [dict create]
        foreach entry [dict get $shapes $rail $pair] {
            dict set taken "[lindex $entry 1],[lindex $entry 2]" 1
        }
        foreach entry [dict get $shapes $rail $pair] {
            lassign $entry via x y
            foreach shift $shifts {
                lassign $shift dx dy
                set nx [expr {$x + $dx}]
                set ny [expr {$y + $dy}]
                if {[dict exists $taken "$nx,$ny"]
                    || ![inside $nx $ny [dict get $metal $bottom]]
                    || ![inside $nx $ny [dict get $metal $top]]} {
                    continue
                }
                odb::dbSBox_create $swire $via $nx $ny STRIPE
                dict set taken "$nx,$ny" 1
                incr vias
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The new M9 straps join the rails' pins, as the grid's own do.
foreach rail {VDD VSS} {
    set bterm [$block findBTerm $rail]
    set bpin  [lindex [$bterm getBPins] 0]
    foreach box [dict get $added $rail M9] {
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M9] {*}$box
    }
}

foreach rail {VDD VSS} {
    puts [format "eco_grid: %s %d M8 and %d M9 straps added" $rail \
        [llength [dict get $added $rail M8]] [llength [dict get $added $rail M9]]]
}
puts "eco_grid: $vias vias added"
if {$vias == 0} {
    error "eco_grid: no via added"
}
