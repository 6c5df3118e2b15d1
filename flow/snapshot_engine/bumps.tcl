# ============================================================================
# bumps.tcl
# Supply feed points under the bump pads
# ============================================================================

# Prints the [power] sources of the sign-off configuration for the M9
# straps of a database. Each rail has bumps on a 50 um grid, the two grids
# offset by half a pitch in both directions and centred on the die. The
# feed points of a bump lie on its rail's straps under its 16 um pad.

read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set bump_pitch 50.0
set pad_size   16.0
set point_step 6.0

set die_width    [expr {[$die xMax] / double($dbu)}]
set die_height   [expr {[$die yMax] / double($dbu)}]
set centre_x     [expr {$die_width / 2}]
set centre_y     [expr {$die_height / 2}]
set half_pad     [expr {$pad_size / 2}]

# ----------------------------------------------------------------------------
# M9 straps by rail
# ----------------------------------------------------------------------------

set straps [dict create VDD {} VSS {}]
foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            dict lappend straps $rail [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {[llength [dict get $straps $rail]] == 0} {
        error "bumps: no M9 strap on $rail"
    }
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

set shift [dict create VDD -0.25 VSS 0.25]
set lines {}
foreach rail {VDD VSS} {
    set points {}
    set bumps 0
    set offset [expr {[dict get $shift $rail] * $bump_pitch}]
    for {set i -4} {$i <= 4} {incr i} {
        for {set j -4} {$j <= 4} {incr j} {
            set bump_x [expr {$centre_x + $offset + $i * $bump_pitch}]
            set bump_y [expr {$centre_y + $offset + $j * $bump_pitch}]
            if {$bump_x < 0 || $bump_x > $die_width || $bump_y < 0 || $bump_y > $die_height} {
                continue
            }
            set found 0
            foreach strap [dict get $straps $rail] {
                lassign $strap x0 y0 x1 y1
                if {$x0 < $bump_x - $half_pad || $x1 > $bump_x + $half_pad} {
                    continue
                }
                set x [expr {($x0 + $x1) / 2}]
                foreach step {-1 0 1} {
                    set y [expr {$bump_y + $step * $point_step}]
                    if {$y > $y0 && $y < $y1} {
                        lappend points [format {["M9", %.3f, %.3f]} $x $y]
                        incr found
                    }
                }
            }
            if {$found == 0} {
                error [format "bumps: no %s strap under the pad at %.1f, %.1f" $rail $bump_x $bump_y]
            }
            incr bumps
        }
    }
    puts stderr "bumps: $rail $bumps bumps, [llength $points] feed points"
    lappend lines "sources.$rail = \[\n    [join $points ",\n    "],\n\]"
}
puts [join $lines "\n"]
