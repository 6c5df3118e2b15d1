# ============================================================================
# hold_output_cut.tcl
# Database with one hold cell's output left open
# ============================================================================

# The hold cell with the lowest number loses its output net, so it drives
# nothing and cannot be classified. Its name goes to CUT_CELL.
read_db $::env(SOURCE_ODB)

set chosen NULL
set lowest 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]
        && ($chosen eq "NULL" || $number < $lowest)} {
        set chosen $inst
        set lowest $number
    }
}
if {$chosen eq "NULL"} {
    puts stderr "hold_output_cut: no hold cell in $::env(SOURCE_ODB)"
    exit 1
}

set output [$chosen findITerm Y]
if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    puts stderr "hold_output_cut: [$chosen getName] has no connected output Y"
    exit 1
}
$output disconnect
write_db $::env(TARGET_ODB)

set handle [open $::env(CUT_CELL) w]
puts $handle [$chosen getName]
close $handle
puts "hold_output_cut: output of [$chosen getName] disconnected"
