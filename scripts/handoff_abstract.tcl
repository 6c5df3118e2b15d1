# ============================================================================
# handoff_abstract.tcl
# Abstract of the block placed in a test die
# ============================================================================

set platform $::env(PLATFORM_DIR)
set report   [open $::env(HANDOFF_REPORT) w]
set faults   0

proc result {verdict text} {
    puts $::report "$verdict $text"
    if {$verdict eq "FAIL"} {
        incr ::faults
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(HANDOFF_LEF)

set db     [ord::get_db]
set dbu    [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster snapshot_engine]
if {$master eq "NULL"} {
    result FAIL "no macro snapshot_engine in $::env(HANDOFF_LEF)"
    puts $report "RESULT FAIL"
    close $report
    exit 1
}

# ============================================================================
# Outline
# ============================================================================

set width  [$master getWidth]
set height [$master getHeight]
set outline [format "%.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
result [expr {[$master getType] eq "BLOCK" ? "PASS" : "FAIL"}] "class [$master getType]"

# The outline must be whole sites, so that the block sits on the rows of
# the controller.
set site NULL
foreach lib [$db getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
set site_width  [$site getWidth]
set site_height [$site getHeight]
result [expr {$width % $site_width == 0 && $height % $site_height == 0 ? "PASS" : "FAIL"}] \
    "outline $outline, [expr {$width / $site_width}] sites by [expr {$height / $site_height}] rows"

# ============================================================================
# Signal pins
# ============================================================================

# Edge and layer of each interface, first match wins.
set pin_rules {
    {^dma_in_}              west  M4
    {^dma_out_}             east  M4
    {^(dst|cpl)_|^scan_out} south M5
    {.}                     north M5
}

proc pin_place {mterm} {
    global width height
    set places {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set edges {}
            if {[$box xMin] == 0}       { lappend edges west }
            if {[$box xMax] == $width}  { lappend edges east }
            if {[$box yMin] == 0}       { lappend edges south }
            if {[$box yMax] == $height} { lappend edges north }
            lappend places [list $layer $edges [$box yMin]]
        }
    }
    return $places
}

set checked 0
set misplaced {}
set heights [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name $mterm
        continue
    }
    foreach {pattern edge layer} [concat {*}$pin_rules] {
        if {[regexp $pattern $name]} {
            break
        }
    }
    set places [pin_place $mterm]
    if {[llength $places] != 1} {
        lappend misplaced "$name has [llength $places] shapes"
        continue
    }
    lassign [lindex $places 0] found_layer found_edges bottom
    if {$found_layer ne $layer || $found_edges ne [list $edge]} {
        lappend misplaced "$name on $found_layer at '$found_edges', expected $layer at $edge"
    }
    if {[regexp {^dma_(in|out)_(.*)$} $name -> side bit]} {
        dict set heights $bit $side $bottom
    }
    incr checked
}
foreach line [lrange $misplaced 0 19] {
    result FAIL "pin $line"
}
result [expr {[llength $misplaced] == 0 && $checked > 0 ? "PASS" : "FAIL"}] \
    "$checked signal pins on their edges and layers, [llength $misplaced] not"

# Each pass-through bit enters and leaves at the same height.
set uneven {}
dict for {bit sides} $heights {
    if {![dict exists $sides in] || ![dict exists $sides out] || [dict get $sides in] != [dict get $sides out]} {
        lappend uneven $bit
    }
}
result [expr {[llength $uneven] == 0 && [dict size $heights] == 577 ? "PASS" : "FAIL"}] \
    "[dict size $heights] pass-through bits, [llength $uneven] with west and east pins at different heights"

# ============================================================================
# Supply pins
# ============================================================================

foreach {rail use} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $rail]} {
        result FAIL "no supply pin $rail"
        continue
    }
    set mterm [dict get $supplies $rail]
    set layers [dict create]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    set summary [join [lmap layer [lsort [dict keys $layers]] {format "%s %d" $layer [dict get $layers $layer]}] ", "]
    set complete [expr {[$mterm getSigType] eq $use && [dict exists $layers M8] && [dict exists $layers M9]}]
    result [expr {$complete ? "PASS" : "FAIL"}] "supply pin $rail ([$mterm getSigType]): $summary shapes"
}

# ============================================================================
# Obstructions
# ============================================================================

# Reported by layer as the share of the outline they cover.
set covered [dict create]
foreach box [$master getObstructions] {
    dict incr covered [[$box getTechLayer] getName] [expr {[$box getDX] * [$box getDY]}]
}
set area [expr {double($width) * $height}]
foreach layer [lsort -dictionary [dict keys $covered]] {
    puts $report [format "INFO obstruction %-6s %6.1f%% of the outline" $layer \
        [expr {min(100.0, 100.0 * [dict get $covered $layer] / $area)}]]
}

# ============================================================================
# Test die
# ============================================================================

# The block is placed 20 um inside a die of its own with standard cell
# rows, and the placement must be legal.
set margin [expr {20 * $dbu}]
set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set die_netlist [file join [file dirname $::env(HANDOFF_REPORT)] handoff_die.v]
set handle [open $die_netlist w]
puts $handle "module handoff_die ();\n\n    snapshot_engine u_block ();\n\nendmodule"
close $handle
read_verilog $die_netlist
link_design handoff_die

set die_box [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
initialize_floorplan -die_area $die_box -core_area $die_box -site asap7sc7p5t
set instance [[ord::get_db_block] findInst u_block]

set x [expr {$margin - $margin % $site_width}]
set y [expr {$margin - $margin % $site_height}]
$instance setOrient R0
$instance setLocation $x $y
$instance setPlacementStatus FIRM

# check_placement passes a block off the site grid, so the grid and the
# core are checked here as well.
set status [catch {check_placement -verbose} message]
set core [[ord::get_db_block] getCoreArea]
set row  [lindex [[ord::get_db_block] getRows] 0]
lassign [$row getOrigin] row_x row_y
set box [$instance getBBox]
set on_grid [expr {($x - $row_x) % $site_width == 0 && ($y - $row_y) % $site_height == 0}]
set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                  [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
result [expr {$status == 0 && $on_grid && $inside ? "PASS" : "FAIL"}] \
    [format "placed at (%.3f, %.3f) um in a %.3f x %.3f um die, %s, %s, %s" \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
        [expr {$on_grid ? "on the site grid" : "off the site grid"}] \
        [expr {$inside ? "inside the core" : "outside the core"}] \
        [expr {$status == 0 ? "check_placement clean" : "check_placement: $message"}]]

puts $report [expr {$faults == 0 ? "RESULT PASS" : "RESULT FAIL $faults"}]
close $report
exit [expr {$faults == 0 ? 0 : 1}]
