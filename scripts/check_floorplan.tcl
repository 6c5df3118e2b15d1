# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

# Runs in openroad on CHECK_ODB, with the floorplan database beside it for
# the outline and the starting utilization. Writes CHECK_REPORT and exits 1
# on any fault.

set placed_odb  $::env(CHECK_ODB)
set report_file $::env(CHECK_REPORT)
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} {
    set floorplan_odb $::env(CHECK_FLOORPLAN_ODB)
} else {
    set floorplan_odb [file join [file dirname $placed_odb] 2_1_floorplan.odb]
}
set config_file [file join [file dirname [info script]] .. flow config.mk]

# ----------------------------------------------------------------------------
# Targets and tolerances
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL at 52.00% starting utilization. A
# later netlist keeps the outline, so its own starting utilization is
# reported and not judged.
set frozen_core            {162.648 130.140}
set utilization_frozen     52.00
set aspect_target          1.25
set aspect_tolerance       0.01
set macro_spacing          0.5
set slvt_limit             32.0
set chain_count            16
set top_signal_layer       M7

set report [open $report_file w]
set failures 0

proc verdict {name faults {detail ""}} {
    global report failures
    if {[llength $faults] == 0} {
        puts $report "PASS $name $detail"
        return
    }
    incr failures
    puts $report "FAIL $name: [llength $faults] $detail"
    foreach fault [lrange $faults 0 19] {
        puts $report "     $fault"
    }
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ============================================================================
# Flow settings
# ============================================================================

set handle [open $config_file r]
set config [read $handle]
close $handle
proc setting {name} {
    if {![regexp -line "^export\\s+$name\\s*=\\s*(.*?)\\s*$" $::config -> value]} {
        return ""
    }
    return $value
}

set faults {}
foreach {name expected} [list CORE_UTILIZATION_TARGET 52 CORE_ASPECT_TARGET 1.25 MAX_ROUTING_LAYER $top_signal_layer] {
    if {[setting $name] ne $expected} {
        lappend faults "$name is '[setting $name]', expected $expected"
    }
}
set halo [setting MACRO_ROWS_HALO_X]
if {$halo eq "" || $halo < 0.5} {
    lappend faults "MACRO_ROWS_HALO_X is '$halo'"
}
verdict "flow settings" $faults

# ============================================================================
# Starting utilization and aspect
# ============================================================================

if {![file exists $floorplan_odb]} {
    verdict "starting utilization" [list "no floorplan database $floorplan_odb"]
} else {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_odb
    set block [[$floorplan_db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set width  [microns [$core dx]]
    set height [microns [$core dy]]
    set utilization [expr {100.0 * $area / ($width * $height)}]
    set aspect [expr {$width / $height}]
    set faults {}
    lassign $frozen_core frozen_width frozen_height
    if {abs($width - $frozen_width) > 0.001 || abs($height - $frozen_height) > 0.001} {
        lappend faults [format "core %.3f x %.3f um against the frozen %.3f x %.3f um" \
            $width $height $frozen_width $frozen_height]
    }
    verdict "outline" $faults [format "(core %.3f x %.3f um)" $width $height]
    puts $report [format "INFO starting utilization %.2f %% (%.2f %% at the freeze)" \
        $utilization $utilization_frozen]
    set faults {}
    if {abs($aspect - $aspect_target) > $aspect_tolerance} {
        lappend faults [format "%.3f against %.2f" $aspect $aspect_target]
    }
    verdict "aspect" $faults [format "(%.3f, core %.2f x %.2f um)" $aspect $width $height]
    odb::dbDatabase_destroy $floorplan_db
}

# ============================================================================
# Placed design
# ============================================================================

read_db $placed_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# Directory banks 0, 2, 4 and 6 face east (MY), banks 1, 3, 5 and 7 west
# (R0). Bitmap 0 faces east and bitmap 1 west, toward the scanner.
set macros {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set orient [$inst getOrient]
    if {[regexp {^u_directory\.bank\\?\[(\d)\\?\]\.u_sram\.u_macro$} $name -> bank]} {
        set expected [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    } elseif {[regexp {^u_epoch_bitmap\.u_sram(\d)\.u_macro$} $name -> index]} {
        set expected [expr {$index == 0 ? "MY" : "R0"}]
    } else {
        lappend faults "$name is no known macro"
        continue
    }
    if {$orient ne $expected} {
        lappend faults "$name is $orient, expected $expected"
    }
}
if {[llength $macros] != 10} {
    lappend faults "[llength $macros] macros, expected 10"
}
verdict "orientation" $faults

# ----------------------------------------------------------------------------
# Macro spacing and keep-outs
# ----------------------------------------------------------------------------

set faults {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set gap [microns [expr {max($gap_x, $gap_y)}]]
        if {$gap < $macro_spacing} {
            lappend faults [format "%s and %s %.3f um apart" [[lindex $macros $i] getName] [[lindex $macros $j] getName] $gap]
        }
    }
}
verdict "macro spacing" $faults "(>= $macro_spacing um)"

set keep_out [expr {round($halo * $dbu)}]
set faults {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMin] < [$m xMax] + $keep_out && [$box xMax] > [$m xMin] - $keep_out &&
            [$box yMin] < [$m yMax] + $keep_out && [$box yMax] > [$m yMin] - $keep_out} {
            lappend faults "[$inst getName] inside the keep-out of [$macro getName]"
        }
    }
}
verdict "keep-outs" $faults "($halo um)"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set sides {
    {^(hw|hr|rsp|axil)_}        north
    {^(clk|rst_n|axil_rst_n|dma_rst_n|axi_clk_en|scan_en)$} north
    {^scan_in\[}                north
    {^(dst|cpl)_}               south
    {^scan_out\[}               south
    {^dma_in_}                  west
    {^dma_out_}                 east
}
set faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} {
            set expected $side
            break
        }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend faults "$name has no pin"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set actual ""
    if {[$box yMax] == [$die yMax]} {
        set actual north
    } elseif {[$box yMin] == [$die yMin]} {
        set actual south
    } elseif {[$box xMin] == [$die xMin]} {
        set actual west
    } elseif {[$box xMax] == [$die xMax]} {
        set actual east
    }
    if {$expected eq "" || $actual ne $expected} {
        lappend faults "$name on the '$actual' edge, expected '$expected'"
    }
}
verdict "pin sides" $faults

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        set layers [list [$path cget -layer]]
        while {[$paths getNextShape $shape]} {
            lappend layers [$shape cget -layer]
        }
        foreach layer $layers {
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend faults "net [$net getName] on [$layer getName]"
                break
            }
        }
    }
}
verdict "routing layers" $faults "(signals up to $top_signal_layer)"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / $cells}]
set faults {}
if {$share > $slvt_limit} {
    lappend faults [format "%.1f %% of %d cells" $share $cells]
}
verdict "SLVT share" $faults [format "(%.1f %% of %d cells, limit %.0f %%)" $share $cells $slvt_limit]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follow each chain from scan_in through SI and QN to scan_out. Buffers and
# inverters that repair put on the way are walked through.
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[chain_loads [$output getNet]]
                }
            }
        }
    }
    return $loads
}

proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set faults {}
set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            lappend faults "chain $chain forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        set last [lindex $loads 0 1]
        incr length
        if {$length > $scan_flops} {
            lappend faults "chain $chain loops"
            break
        }
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    lappend lengths $length
    incr chained $length
    if {$length == 0} {
        lappend faults "chain $chain has no flop"
        continue
    }
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
        lappend faults "chain $chain does not end on scan_out\[$chain\]"
    }
    if {[regexp {u_(core|axil|dma)_reset_sync\.stage1} [$last getName]]} {
        lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
}
if {$chained != $scan_flops} {
    lappend faults "$chained of $scan_flops scan flops in chains"
}
verdict "scan chains" $faults "($chain_count chains, $chained flops, lengths [lsort -integer -unique $lengths])"

# ============================================================================
# Verdict
# ============================================================================

puts $report [expr {$failures == 0 ? "RESULT PASS" : "RESULT FAIL"}]
close $report
set handle [open $report_file r]
puts [read $handle]
close $handle
exit [expr {$failures == 0 ? 0 : 1}]
