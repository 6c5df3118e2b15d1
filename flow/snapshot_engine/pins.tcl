# ============================================================================
# pins.tcl
# Block pins by interface and edge
# ============================================================================

# The flow sources this file inside a procedure, so the values that the
# procedures below share are kept in the global namespace.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set ::dbu         [$block getDbUnitsPerMicron]

set ::core_left   [expr {[$core xMin] / double($::dbu)}]
set ::core_right  [expr {[$core xMax] / double($::dbu)}]
set ::core_bottom [expr {[$core yMin] / double($::dbu)}]
set ::core_top    [expr {[$core yMax] / double($::dbu)}]
set ::die_right   [expr {[$die xMax] / double($::dbu)}]
set ::die_top     [expr {[$die yMax] / double($::dbu)}]
set ::core_width  [expr {$::core_right - $::core_left}]
set ::core_height [expr {$::core_top - $::core_bottom}]

# Pins stand two tracks apart at least. North and south use M5, west and
# east M4, the lowest layers with tracks across each edge.
set ::pin_length 0.240
set ::used_tracks [dict create]

proc track_positions {layer_name horizontal} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {$horizontal} {
        return [$grid getGridY]
    }
    return [$grid getGridX]
}

proc nearest_free {side positions target} {
    set count [llength $positions]
    set low 0
    set high [expr {$count - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $positions $middle] < $target} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    for {set step 0} {$step < $count} {incr step} {
        foreach index [list [expr {$low + $step}] [expr {$low - $step}]] {
            if {$index < 1 || $index >= $count - 1} {
                continue
            }
            if {![dict exists $::used_tracks $side,$index]} {
                foreach neighbour [list [expr {$index - 1}] $index [expr {$index + 1}]] {
                    dict set ::used_tracks $side,$neighbour 1
                }
                return [lindex $positions $index]
            }
        }
    }
    error "pins: no free track on the $side edge near $target"
}

proc place_on_edge {side name position} {
    set microns [expr {$position / double($::dbu)}]
    switch $side {
        north { place_pin -pin_name $name -layer M5 -location [list $microns $::die_top] -pin_size [list 0.024 $::pin_length] -force_to_die_boundary }
        south { place_pin -pin_name $name -layer M5 -location [list $microns 0] -pin_size [list 0.024 $::pin_length] -force_to_die_boundary }
        west  { place_pin -pin_name $name -layer M4 -location [list 0 $microns] -pin_size [list $::pin_length 0.024] -force_to_die_boundary }
        east  { place_pin -pin_name $name -layer M4 -location [list $::die_right $microns] -pin_size [list $::pin_length 0.024] -force_to_die_boundary }
    }
}

# Spread NAMES evenly over the FROM to TO fraction of the core along SIDE.
proc place_group {side names from to} {
    if {$side in {north south}} {
        set positions [track_positions M5 0]
        set start [expr {$::core_left + $from * $::core_width}]
        set span  [expr {($to - $from) * $::core_width}]
    } else {
        set positions [track_positions M4 1]
        set start [expr {$::core_bottom + $from * $::core_height}]
        set span  [expr {($to - $from) * $::core_height}]
    }
    set count [llength $names]
    set index 0
    foreach name $names {
        set target [expr {round(($start + ($index + 0.5) * $span / $count) * $::dbu)}]
        place_on_edge $side $name [nearest_free $side $positions $target]
        incr index
    }
}

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# ----------------------------------------------------------------------------
# Pass-through, west and east
# ----------------------------------------------------------------------------

# Each bit enters and leaves at the same height, so the bus runs straight
# across. The valid sits in the middle of its bus.
set west_names [concat [lrange [bus dma_in_data 576] 0 287] dma_in_valid [lrange [bus dma_in_data 576] 288 end]]
set east_names [concat [lrange [bus dma_out_data 576] 0 287] dma_out_valid [lrange [bus dma_out_data 576] 288 end]]
set positions [track_positions M4 1]
set count [llength $west_names]
for {set index 0} {$index < $count} {incr index} {
    set target [expr {round(($::core_bottom + ($index + 0.5) * $::core_height / $count) * $::dbu)}]
    set position [nearest_free west $positions $target]
    place_on_edge west [lindex $west_names $index] $position
    place_on_edge east [lindex $east_names $index] $position
}

# ----------------------------------------------------------------------------
# Scan, one chain a sixteenth of the width
# ----------------------------------------------------------------------------

for {set chain 0} {$chain < 16} {incr chain} {
    set from [expr {$chain / 16.0}]
    set to   [expr {($chain + 1) / 16.0}]
    place_group north [list "scan_in\[$chain\]"] $from $to
    place_group south [list "scan_out\[$chain\]"] $from $to
}

# ----------------------------------------------------------------------------
# North: host channels, response, control, AXI4-Lite, clock
# ----------------------------------------------------------------------------

place_group north [concat hw_valid hw_ready [bus hw_data 64]] 0.04 0.22
place_group north [concat hr_valid hr_ready [bus hr_data 64]] 0.23 0.41
place_group north [concat rsp_valid rsp_ready [bus rsp_data 40]] 0.42 0.55
place_group north {rst_n dma_rst_n scan_en axil_rst_n} 0.56 0.60
place_group north [concat axil_awvalid axil_awready [bus axil_awaddr 12] \
                          axil_wvalid axil_wready [bus axil_wdata 32] [bus axil_wstrb 4] \
                          axil_bvalid axil_bready [bus axil_bresp 2] \
                          axil_arvalid axil_arready [bus axil_araddr 12] \
                          axil_rvalid axil_rready [bus axil_rdata 32] [bus axil_rresp 2] \
                          axil_irq] 0.61 0.92
place_group north {axi_clk_en clk} 0.93 0.96

# ----------------------------------------------------------------------------
# South: destage command and completion
# ----------------------------------------------------------------------------

place_group south [concat dst_valid dst_ready [bus dst_data 48]] 0.42 0.64
place_group south [concat cpl_valid cpl_ready [bus cpl_data 64]] 0.65 0.94

# ----------------------------------------------------------------------------
# Every pin placed
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins: no place given for [join $unplaced {, }]"
}
