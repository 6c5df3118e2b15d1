# ============================================================================
# macros.tcl
# Directory and bitmap macros, pass-through columns
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Macro pins are on M4, whose tracks lie every 48 nm from the die origin.
# A macro whose origin is on that grid has every pin on a track.
proc on_grid {value} {
    return [expr {round($value / 0.048) * 0.048}]
}

# Flat instance names keep the hierarchy with dots, and odb escapes the
# brackets of generate blocks.
proc find_macros_of {master_name pattern} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp $pattern [$inst getName] -> key]} {
            error "macros: unexpected $master_name instance [$inst getName]"
        }
        dict set found $key $inst
    }
    return $found
}

# ============================================================================
# Sizes
# ============================================================================

set directory_width  16.720
set directory_height 42.000
set bitmap_width     8.360
set bitmap_height    33.600

set column_width     8.0
set column_margin    4.0
set channel_width    20.0
set stack_gap        0.960

# Pass-through columns at the edges, directory field between them
set field_left  [expr {$core_left + $column_width + $column_margin}]
set field_right [expr {$core_right - $column_width - $column_margin}]
set slack       [expr {$field_right - $field_left - 4 * $directory_width - 2 * $channel_width}]
if {$slack < 10.0} {
    error "macros: core too narrow for the directory field ($slack um to spare)"
}
set spine_width [expr {$slack / 2}]
set side_margin [expr {$slack / 4}]

# Directory band between the bitmap strip and the north strip. The bitmaps
# sit flush on the core's south edge, since short rows below them would get
# no tap cell.
set band_height  [expr {2 * $directory_height + $stack_gap}]
set bitmap_top   [expr {$core_bottom + $bitmap_height}]
set free_height  [expr {$core_top - $bitmap_top - $band_height}]
if {$free_height < 6.0} {
    error "macros: core too low for the directory band ($free_height um to spare)"
}
set band_bottom  [expr {$bitmap_top + 0.25 * $free_height}]

# ============================================================================
# Directory
# ============================================================================

# Columns from west to east, each with its orientation. MY faces the pins
# east and R0 west, so each channel sees the pins of the two columns beside
# it. Banks 0, 1, 4 and 5 form the upper row.
set column_x [list \
    [expr {$field_left + $side_margin}] \
    [expr {$field_left + $side_margin + $directory_width + $channel_width}] \
    [expr {$field_left + $side_margin + 2 * $directory_width + $channel_width + $spine_width}] \
    [expr {$field_left + $side_margin + 3 * $directory_width + 2 * $channel_width + $spine_width}]]
set column_orient {MY R0 MY R0}
set bank_column   {0 1 0 1 2 3 2 3}
set bank_row      {1 1 0 0 1 1 0 0}

set banks [find_macros_of fakeram_256x64 {^u_directory\.bank\\?\[(\d+)\\?\]\.u_sram\.u_macro$}]
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "macros: directory banks found: [lsort -integer [dict keys $banks]]"
}

dict for {bank inst} $banks {
    set column [lindex $bank_column $bank]
    set x [on_grid [lindex $column_x $column]]
    set y [on_grid [expr {$band_bottom + [lindex $bank_row $bank] * ($directory_height + $stack_gap)}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $column_orient $column]
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Epoch bitmaps
# ============================================================================

# Both face the destage scanner between them, B0 with MY and B1 with R0.
# B0 stands under the first directory column and B1 under the second, so
# the scanner fills the mouth of channel 1 and no macro narrows it. With
# B1 under the channel's mouth, global routing overflowed there.
set bitmaps [find_macros_of fakeregfile_128x64 {^u_epoch_bitmap\.u_sram(\d)\.u_macro$}]
if {[lsort -integer [dict keys $bitmaps]] ne {0 1}} {
    error "macros: bitmap macros found: [lsort -integer [dict keys $bitmaps]]"
}

set bitmap_x0 [on_grid [lindex $column_x 0]]
set bitmap_x1 [on_grid [lindex $column_x 1]]
set bitmap_y  [expr {ceil($core_bottom / 0.048) * 0.048}]
place_macro -macro_name [[dict get $bitmaps 0] getName] -location [list $bitmap_x0 $bitmap_y] -orientation MY
place_macro -macro_name [[dict get $bitmaps 1] getName] -location [list $bitmap_x1 $bitmap_y] -orientation R0
foreach inst [dict values $bitmaps] {
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Pass-through columns
# ============================================================================

# Stage 1 stands by the west pins and stage 2 by the east pins, each over
# the whole height, so the bus crosses the block once between them. Each
# column is cut into bands, and every bit goes to the band at the height of
# its pins, so the registers follow the pins instead of bunching in the
# middle of the edge.
set band_count 8

proc pin_order {name} {
    if {[regexp {_valid} $name]} {
        return 288
    }
    if {![regexp {\\?\[(\d+)\\?\]} $name -> bit]} {
        error "macros: no bit number in $name"
    }
    return [expr {$bit < 288 ? $bit : $bit + 1}]
}

proc pass_through_column {name pattern x_from x_to band_count} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set groups {}
    for {set band 0} {$band < $band_count} {incr band} {
        set region [odb::dbRegion_create $block ${name}_$band]
        $region setRegionType INCLUSIVE
        set y_from [expr {[$core yMin] + $band * [$core dy] / $band_count}]
        set y_to   [expr {[$core yMin] + ($band + 1) * [$core dy] / $band_count}]
        odb::dbBox_create $region [expr {round($x_from * $dbu)}] $y_from [expr {round($x_to * $dbu)}] $y_to
        lappend groups [odb::dbGroup_create $region ${name}_$band]
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            set band [expr {[pin_order [$inst getName]] * $band_count / 577}]
            [lindex $groups $band] addInst $inst
            incr count
        }
    }
    if {$count != 577} {
        error "macros: $count flops for $name, expected 577"
    }
    puts "macros: $count flops in $name, $band_count bands"
}

pass_through_column P1 {^u_passthrough\.stage1_(data|valid)} $core_left [expr {$core_left + $column_width}] $band_count

# Synthesis names the second stage after the outputs it drives.
pass_through_column P2 {^u_passthrough\.(stage2|out)_(data|valid)} [expr {$core_right - $column_width}] $core_right $band_count
