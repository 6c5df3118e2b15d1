# ============================================================================
# rotate_macro.tcl
# Placed database with one directory macro rotated
# ============================================================================

read_db $::env(SOURCE_ODB)
set inst "NULL"
foreach candidate [[ord::get_db_block] getInsts] {
    if {[regexp {^u_directory\.bank\\?\[0\\?\]\.u_sram\.u_macro$} [$candidate getName]]} {
        set inst $candidate
    }
}
if {$inst eq "NULL"} {
    puts stderr "rotate_macro: directory bank 0 not found"
    exit 1
}
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus FIRM
write_db $::env(TARGET_ODB)
