# ============================================================================
# timing_report.tcl
# Slow-corner slack and worst paths of a stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TIMING_STAGE)
load_design $stage.odb 2_floorplan.sdc
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/timing_$stage.rpt
set report [open $report_file.tmp w]

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The flow view is what the placer optimized, with scan_en free. The
# functional view holds scan_en at 0 as sign-off's func mode does.
set block [ord::get_db_block]
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
}

puts $report "stage                $stage"
puts $report "corner               slow (SS, 0.63 V, 100 C), 5% OCV, 35 ps setup uncertainty"
puts $report "cells                $cell_count"
puts $report "slvt_pct             [format %.1f [expr {100.0 * $slvt_count / $cell_count}]]"

proc summary {view} {
    global report
    set violating [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts $report ""
    puts $report "view                 $view"
    puts $report "wns_ps               [ps [sta::worst_slack_cmd max]]"
    puts $report "tns_ps               [ps [sta::total_negative_slack_cmd max]]"
    puts $report "violating_endpoints  $violating"
}

# Depth counts the cells between launch and capture, and logic the cells
# that are neither buffers nor inverters.
proc worst_paths {title args} {
    global report
    puts $report ""
    puts $report $title
    puts $report ""
    puts $report [format "%8s %5s %5s  %-56s %s" slack_ps depth logic startpoint endpoint]
    foreach path_end [find_timing_paths -path_delay max -endpoint_path_count 1 -sort_by_slack {*}$args] {
        set pins [lreverse [[$path_end path] pins]]
        set start_pin [[[$path_end path] start_path] pin]
        set start_inst [$start_pin instance]
        set end_inst [[$path_end pin] instance]
        set inner {}
        foreach pin $pins {
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq $start_inst || $inst eq $end_inst || $inst in $inner} {
                continue
            }
            lappend inner $inst
        }
        set logic 0
        foreach inst $inner {
            if {![regexp {^(BUF|INV|HB)} [[$inst cell] name]]} {
                incr logic
            }
        }
        puts $report [format "%8s %5d %5d  %-56s %s" [ps [$path_end slack]] [llength $inner] $logic \
            [get_full_name $start_pin] [get_full_name [$path_end pin]]]
    }
}

summary flow
set_case_analysis 0 [get_ports scan_en]
summary func
worst_paths "worst endpoints, functional view" -group_path_count 20
worst_paths "worst register to register paths, functional view" -group_path_count 20 \
    -from [all_registers -clock_pins] -to [all_registers -data_pins]
puts $report ""

# ----------------------------------------------------------------------------
# Worst functional paths in full
# ----------------------------------------------------------------------------

close $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 1 >> $report_file.tmp

file rename -force $report_file.tmp $report_file
puts "timing_report: $report_file"
