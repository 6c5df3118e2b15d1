# ============================================================================
# handoff_check.tcl
# Hand-off views against the routed block
# ============================================================================

# The folder holds what handoff_abstract.tcl and handoff_ports.tcl wrote.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh handoff_check.tcl CHECK_FOLDER"
    exit 2
}
set folder [lindex $argv 0]

# The model and the layout are timed by the same delay calculator on the
# same parasitics, so only rounding may part them. The model's clock-to-
# output already holds the 10 fF load of the constraints, so it is compared
# with no outside load.
set tolerance     1.0
set listed_faults 5

# Faults are counted by kind, and the first few of each kind are listed.
set faults 0
set fault_counts [dict create]

proc fault {text kind} {
    incr ::faults
    dict incr ::fault_counts $kind
    if {[dict get $::fault_counts $kind] <= $::listed_faults} {
        puts "FAIL $text"
    }
}

proc read_lines {path} {
    set handle [open $path r]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    return $lines
}

# ============================================================================
# Abstract
# ============================================================================

puts "abstract"
set abstract $folder/abstract.rpt
if {![file isfile $abstract]} {
    fault "abstract: no report, see $folder/abstract.log" abstract
} else {
    set verdict ""
    foreach line [read_lines $abstract] {
        if {[string match "FAIL *" $line]} {
            fault "abstract: [string range $line 5 end]" abstract
        } elseif {[string match "RESULT *" $line]} {
            set verdict $line
        } else {
            puts "  $line"
        }
    }
    if {$verdict eq ""} {
        fault "abstract: the report ends without a result, see $folder/abstract.log" abstract
    }
}

# ============================================================================
# Port timing by corner
# ============================================================================

# {port {direction late early unloaded}} from a table, or an error.
proc read_table {path} {
    if {![file isfile $path]} {
        error "no table $path"
    }
    set rows [dict create]
    set header [dict create]
    foreach line [read_lines $path] {
        if {[regexp {^# (\S+) (\d+)\s*(.*)$} $line -> key count names]} {
            dict set header $key [list $count $names]
            continue
        }
        if {[string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 5} {
            error "unparsed line in $path: $line"
        }
        lassign $line name direction late early unloaded
        foreach value [list $late $early] {
            if {$value ne "none" && ![string is double -strict $value]} {
                error "unparsed value in $path: $line"
            }
        }
        dict set rows $name [list $direction $late $early $unloaded]
    }
    if {[dict size $rows] == 0} {
        error "empty table $path"
    }
    return [list $header $rows]
}

foreach corner {slow fast} {
    puts "corner $corner"
    if {[catch {
        lassign [read_table $folder/layout_$corner.txt] - layout
        lassign [read_table $folder/model_$corner.txt] header model
    } message]} {
        fault "$corner: $message, see $folder/layout_$corner.log and model_$corner.log" "$corner tables"
        continue
    }

    # ------------------------------------------------------------------------
    # Ports of the stub and the model
    # ------------------------------------------------------------------------

    foreach key {missing_in_stub missing_in_model} text {"model pins missing from the stub" "stub ports missing from the model"} {
        if {![dict exists $header $key]} {
            fault "$corner: the model table has no $key line" "$corner ports"
        } elseif {[lindex [dict get $header $key] 0] != 0} {
            fault "$corner: $text: [lindex [dict get $header $key] 1]" "$corner ports"
        }
    }
    foreach name [dict keys $layout] {
        if {$name ni {VDD VSS} && ![dict exists $model $name]} {
            fault "$corner: port $name of the layout is not in the model" "$corner ports"
        }
    }

    # ------------------------------------------------------------------------
    # Arcs
    # ------------------------------------------------------------------------

    set compared 0
    set untimed  {}
    set worst [dict create setup 0.0 hold 0.0 late 0.0]
    set largest_load_delay 0.0
    set largest_early_gap  0.0
    dict for {name row} $model {
        if {![dict exists $layout $name]} {
            fault "$corner: model pin $name is not a port of the layout" "$corner ports"
            continue
        }
        lassign $row direction model_late model_early model_unloaded
        lassign [dict get $layout $name] layout_direction layout_late layout_early
        if {$direction ne $layout_direction} {
            fault "$corner $name: $direction in the model, $layout_direction in the layout" "$corner ports"
            continue
        }
        if {$direction eq "input"} {
            set kinds {setup hold}
        } else {
            set kinds {late early}
        }
        foreach kind $kinds layout_value [list $layout_late $layout_early] model_value [list $model_late $model_early] {
            set label [dict get {setup setup hold hold late "clock to output late" early "clock to output early"} $kind]
            if {$layout_value eq "none" && $model_value eq "none"} {
                lappend untimed "$name $kind"
                continue
            }
            if {$model_value eq "none"} {
                fault "$corner $name $label: no arc in the model, $layout_value ps in the layout" "$corner $label"
                continue
            }
            if {$layout_value eq "none"} {
                fault "$corner $name $label: $model_value ps in the model, no path in the layout" "$corner $label"
                continue
            }
            switch $kind {
                setup -
                hold {
                    set compared_value $model_value
                }
                late {
                    if {![string is double -strict $model_unloaded]} {
                        fault "$corner $name: no unloaded clock-to-output in the model table" "$corner $label"
                        continue
                    }
                    set compared_value $model_unloaded
                    set load_delay [expr {$model_value - $model_unloaded}]
                    if {$load_delay > $largest_load_delay} {
                        set largest_load_delay $load_delay
                    }
                }
                early {
                    # The model has one clock-to-output table, the late one,
                    # so its early value is reported and not judged.
                    set gap [expr {$model_value - $layout_value}]
                    if {$gap > $largest_early_gap} {
                        set largest_early_gap $gap
                    }
                    continue
                }
            }
            set difference [expr {$compared_value - $layout_value}]
            if {abs($difference) > abs([dict get $worst $kind])} {
                dict set worst $kind $difference
            }
            incr compared
            if {abs($difference) > $tolerance} {
                fault [format "%s %s %s: layout %.2f model %.2f, %+.2f ps beyond %.2f" \
                    $corner $name $label $layout_value $compared_value $difference $tolerance] \
                    "$corner $label"
            }
        }
    }
    puts [format "  %d port times compared, %d of them untimed in both: %s" \
        $compared [llength $untimed] [join [lrange $untimed 0 5] ", "][expr {[llength $untimed] > 6 ? " ..." : ""}]]
    puts [format "  largest model minus layout: setup %+.2f, hold %+.2f, clock to output late %+.2f ps" \
        [dict get $worst setup] [dict get $worst hold] [dict get $worst late]]
    puts [format "  the 10 fF held in the model's clock-to-output adds up to %.2f ps" $largest_load_delay]
    puts [format "  early clock-to-output of the model above the layout's by up to %.2f ps (not judged)" \
        $largest_early_gap]
    if {$compared == 0} {
        fault "$corner: no port time compared" "$corner ports"
    }
}

# ============================================================================
# Verdict
# ============================================================================

dict for {kind count} $fault_counts {
    puts "FAIL $kind: $count"
}
if {$faults > 0} {
    puts "RESULT FAIL $faults"
    exit 1
}
puts "RESULT PASS"
exit 0
