# ============================================================================
# core_size.tcl
# Frozen core and die outline, and its utilization
# ============================================================================

# The outline was derived from the first synthesis at the RTL freeze and is
# held from then on, so that a later netlist is placed in the same die:
#
#   core area   = (cell area + macro area) / utilization
#   core width  = sqrt(core area x aspect),  core height = width / aspect
#
# with the height rounded to whole rows and the width to whole sites. The
# starting utilization of the current netlist in that outline is reported.
# Flops count at their scan size, because scan_swap.tcl swaps them right
# after this step, before any cell is placed.

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set spacing     $::env(CORE_DIE_SPACING)

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set flop_count 0
set scan_extra 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavor]} {
        set scan [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavor}]
        set scan_area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
        set scan_extra [expr {$scan_extra + $scan_area - $area}]
        incr flop_count
    }
}
set cell_area [expr {$cell_area + $scan_extra}]

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------

# Frozen at 26,525 cells, 4,825 um2 of cells at scan size and 6,180 um2 of
# macros: 3,012 sites by 482 rows.
set core_width  162.648
set core_height 130.140
set die_width   [expr {$core_width + 2 * $spacing}]
set die_height  [expr {$core_height + 2 * $spacing}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $spacing $spacing \
    [expr {$spacing + $core_width}] [expr {$spacing + $core_height}]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/core_size.rpt w]
puts $report [format "%-28s %10.1f um2" "cell area, scan size"  $cell_area]
puts $report [format "%-28s %10.1f um2 (%d flops)" "of which scan swap" $scan_extra $flop_count]
puts $report [format "%-28s %10.1f um2" "macro area"             $macro_area]
puts $report [format "%-28s %10.1f %%"  "utilization at the freeze" [expr {$utilization * 100}]]
puts $report [format "%-28s %10.1f um2" "core area"              [expr {$core_width * $core_height}]]
puts $report [format "%-28s %10.3f um"  "core width"             $core_width]
puts $report [format "%-28s %10.3f um"  "core height"            $core_height]
puts $report [format "%-28s %10.3f"     "aspect"                 [expr {$core_width / $core_height}]]
puts $report [format "%-28s %10.2f %%"  "starting utilization" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts "core_size: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
