# ============================================================================
# cell_count.tcl
# Cell counts of the synthesized netlist
# ============================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh cell_count.tcl NETLIST REPORT"
    exit 2
}
lassign $argv netlist report_file

set handle [open $netlist r]
set text [read $handle]
close $handle

# ----------------------------------------------------------------------------
# Instances by class and by top-level instance
# ----------------------------------------------------------------------------

set totals [dict create total 0 flops 0 buffers 0 inverters 0 clock_gates 0 macros 0 slvt 0]
set modules [dict create]
foreach {match cell name} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $text] {
    if {$cell in {module input output wire inout assign}} {
        continue
    }
    set class logic
    switch -glob -- $cell {
        fake*           { set class macros }
        DFF* - SDF* - ASYNC_DFF* { set class flops }
        ICG*            { set class clock_gates }
        BUF* - HB*      { set class buffers }
        INV*            { set class inverters }
        TIE*            { set class logic }
    }
    dict incr totals total
    if {$class ne "logic"} {
        dict incr totals $class
    }
    if {[string match *_ASAP7_75t_SL $cell]} {
        dict incr totals slvt
    }
    if {$class eq "flops"} {
        set owner [lindex [split [string trimleft $name \\] .] 0]
        if {![string match u_* $owner]} {
            set owner (top)
        }
        dict incr modules $owner
    }
}
if {[dict get $totals total] == 0} {
    puts stderr "cell_count: no cell found in $netlist"
    exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_file w]
puts $report "Cells of [file tail $netlist]"
puts $report ""
dict for {key value} $totals {
    puts $report [format "%-14s %8d" $key $value]
}
puts $report ""
puts $report "Flops by instance (combinational cells lose their names in flat synthesis)"
puts $report ""
foreach owner [lsort [dict keys $modules]] {
    puts $report [format "%-28s %8d" $owner [dict get $modules $owner]]
}
close $report
puts "cell_count: [dict get $totals total] cells, [dict get $totals flops] flops, report in $report_file"
