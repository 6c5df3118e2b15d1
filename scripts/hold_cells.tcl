# ============================================================================
# hold_cells.tcl
# Hold-repair cells by class, with their skew and setup
# ============================================================================

set corner   $::env(HOLD_CORNER)
set platform $::env(PLATFORM_DIR)
set database $::env(HOLD_ODB)

set corner_tags [dict create slow SS fast FF]
if {![dict exists $corner_tags $corner]} {
    error "hold_cells: corner $corner is neither slow nor fast"
}
set tag [dict get $corner_tags $corner]
if {![file isfile $database]} {
    error "hold_cells: no database '$database'"
}
set variable HOLD_SPEF_[string toupper $corner]
set spef [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
if {$spef ne "" && ![file isfile $spef]} {
    error "hold_cells: no parasitics '$spef'"
}

# ============================================================================
# Libraries and database
# ============================================================================

set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_2*.lib*]
if {[llength $libraries] < 10} {
    error "hold_cells: only [llength $libraries] $corner libraries in $platform"
}
foreach library $libraries {
    read_liberty $library
}

# The macros have a typical view only, which serves both corners.
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $database
set block [ord::get_db_block]
set report [open $::env(HOLD_REPORT) w]

# ============================================================================
# Classes
# ============================================================================

# A hold-repair cell is an instance named hold<N>, which is how the
# resizer names the buffers and delay cells that its hold repair inserts,
# and its master is one of those (BUF* or HB*).
proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]}]
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    return NULL
}

# Final loads of a net, through buffers: a list of {kind name}
proc final_loads {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list output [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            set name   "[$inst getName]/$pin"
            if {[is_buffer $inst]} {
                set output [pin_of $inst out]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    lappend found [list open $name]
                } else {
                    lappend queue [$output getNet]
                }
            } elseif {[$master isBlock]} {
                lappend found [list memory $name]
            } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                set kind [dict create D data SI scan SE scan_enable]
                lappend found [list [expr {[dict exists $kind $pin] ? [dict get $kind $pin] : "unknown"}] $name]
            } elseif {[regexp {^ICG} [$master getName]]} {
                set kind [dict create ENA enable SE scan_enable]
                lappend found [list [expr {[dict exists $kind $pin] ? [dict get $kind $pin] : "unknown"}] $name]
            } elseif {[$master getType] eq "CORE" && ![regexp {^(TIE|FILLER|DECAP|TAP)} [$master getName]]} {
                lappend found [list logic $name]
            } else {
                lappend found [list unknown $name]
            }
        }
    }
    return $found
}

# Driver of a net, through buffers: {kind name}
proc driver_of {net} {
    set seen [dict create]
    while {$net ne "NULL" && ![dict exists $seen [$net getId]]} {
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list input [$bterm getName]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return {none {}}
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [list cell "[$inst getName]/[[$driver getMTerm] getName]"]
        }
        set input [pin_of $inst in]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return {none {}}
}

set classes    {input output scan memory functional}
set class_name [dict create input "input port" output "output port" scan "scan input" \
                            memory "memory input" functional functional]
set cells      {}
set failures   {}
set mixed      0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
        continue
    }
    if {![is_buffer $inst]} {
        lappend failures "$name master [[$inst getMaster] getName] is not a buffer"
        continue
    }
    set input  [pin_of $inst in]
    set output [pin_of $inst out]
    if {$input eq "NULL" || $output eq "NULL"} {
        lappend failures "$name has no signal input or output pin"
        continue
    }
    lassign [driver_of [$input getNet]] driver_kind driver
    if {$driver_kind eq "none"} {
        lappend failures "$name has no driver"
        continue
    }
    set loads [final_loads [$output getNet]]
    if {[llength $loads] == 0} {
        lappend failures "$name has no load"
        continue
    }
    set kinds [lsort -unique [lmap load $loads {lindex $load 0}]]
    set open [lsearch -inline -index 0 $loads open]
    if {$open ne ""} {
        lappend failures "$name feeds [lindex $open 1], a buffer with an open output"
        continue
    }
    set unknown [lsearch -inline -index 0 $loads unknown]
    if {$unknown ne ""} {
        lappend failures "$name feeds [lindex $unknown 1], a load of unknown kind"
        continue
    }
    if {$driver_kind eq "input"} {
        set class input
    } elseif {$kinds eq "output"} {
        set class output
    } elseif {$kinds eq "scan"} {
        set class scan
    } elseif {"memory" in $kinds} {
        set class memory
    } else {
        set class functional
        if {"scan" in $kinds || "output" in $kinds} {
            incr mixed
        }
    }
    lappend cells [dict create name $name master [[$inst getMaster] getName] class $class \
                               driver $driver loads $loads kinds $kinds]
}

# ----------------------------------------------------------------------------
# Classes reported
# ----------------------------------------------------------------------------

puts $report "hold_cells: corner $corner"
puts $report "database $database"
if {[llength $cells] == 0 && [llength $failures] == 0} {
    # A routed block of this size always needs some hold repair, so none
    # at all means the name pattern no longer matches the repair's cells.
    lappend failures "no instance named hold<N> in the database"
}
if {[llength $failures] > 0} {
    puts $report ""
    foreach failure $failures {
        puts $report "FAIL $failure"
    }
    puts $report ""
    puts $report "RESULT FAIL [llength $failures] cells not classified, timing not run"
    close $report
    puts "hold_cells: [llength $failures] cells not classified, written to $::env(HOLD_REPORT)"
    exit 1
}

set count [dict create]
foreach class $classes {
    dict set count $class 0
}
foreach cell $cells {
    dict incr count [dict get $cell class]
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

# The parasitics are loaded before the SDC, so that its budgets count from
# the routed clock arrival, and again after it, because the timer keeps
# the loads that it had when the SDC first asked for an arrival.
if {$spef eq ""} {
    source $platform/setRC.tcl
    set parasitics "estimated from placement"
    foreach net [$block getNets] {
        if {[llength [$net getGuides]] > 0} {
            set parasitics "estimated from global routing"
            break
        }
    }
} else {
    set parasitics "extracted ([file tail $spef])"
}

proc load_parasitics {} {
    if {$::spef ne ""} {
        read_spef $::spef
    } elseif {$::parasitics eq "estimated from global routing"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

load_parasitics
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
if {![info exists ::sdc_mode] || $::sdc_mode ne "func"} {
    error "hold_cells: $::env(HOLD_SDC) does not set mode func"
}
if {[info commands mean_clock_arrival] eq ""} {
    error "hold_cells: $::env(HOLD_SDC) does not load the mean clock arrival"
}
set_propagated_clock [all_clocks]
load_parasitics
sta::worst_slack_cmd max
puts $report "parasitics $parasitics"
puts $report "constraints $::env(HOLD_SDC)"

# ============================================================================
# Paths through each cell
# ============================================================================

# Worst path end of one side through a cell's output. When every final
# load is an endpoint, the search is bounded by them, which is about forty
# times faster than a bare -through.
proc worst_path {cell side} {
    set through [get_pins "[dict get $cell name]/Y"]
    set arguments [list -path_delay $side -through $through -group_path_count 1]
    if {[lsearch -exact [dict get $cell kinds] logic] < 0} {
        set endpoints {}
        foreach load [dict get $cell loads] {
            lassign $load kind name
            lappend endpoints {*}[expr {$kind eq "output" ? [get_ports $name] : [get_pins $name]}]
        }
        lappend arguments -to $endpoints
        incr ::searches(bounded)
    } else {
        incr ::searches(bare)
    }
    set worst ""
    foreach end [find_timing_paths {*}$arguments] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# Clock latency at a pin, midway between its early and late arrival of the
# rising edge, as in the clock report
proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach edge {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $edge]
        if {$path eq "NULL" || $path eq ""} {
            error "hold_cells: no clock arrival at [get_full_name $pin]"
        }
        lappend times [$path arrival]
    }
    return [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

# Launch and capture latency of a path end. A port counts from the mean
# arrival at the registers of its clock, as its budget does. The means are
# taken before any path search, because mean_clock_arrival's walk over the clock
# pins crashed OpenSTA once find_timing_paths had run.
foreach clock [all_clocks] {
    set mean_latency([get_name $clock]) [mean_clock_arrival [get_name $clock]]
}
proc mean_latency {clock} {
    return $::mean_latency($clock)
}

proc path_clocks {end} {
    set path  [$end path]
    set start [[$path start_path] pin]
    if {[$start is_top_level_port]} {
        set launch [mean_latency [get_name [get_property $end startpoint_clock]]]
    } else {
        set pins  [$path pins]
        set index [lsearch -exact $pins $start]
        set clock_pin [lindex $pins [expr {$index + 1}]]
        if {$clock_pin eq "" || [$clock_pin instance] ne [$start instance]} {
            error "hold_cells: no launch clock pin for [get_full_name $start]"
        }
        set launch [latency $clock_pin]
    }
    set end_pin [$path pin]
    if {[$end_pin is_top_level_port]} {
        set capture [mean_latency [get_name [get_property $end endpoint_clock]]]
    } else {
        set capture_path [$end target_clk_path]
        if {$capture_path eq "NULL" || $capture_path eq ""} {
            error "hold_cells: no capture clock for [get_full_name $end_pin]"
        }
        set capture [latency [$capture_path pin]]
    }
    return [list [get_full_name $start] [get_full_name $end_pin] $launch $capture]
}

proc slack_of {pin side} {
    set value [get_property $pin slack_$side]
    return [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}]
}

# nearest-rank percentile of a sorted list
proc percentile {values fraction} {
    set rank [expr {max(int(ceil($fraction * [llength $values])) - 1, 0)}]
    return [lindex $values $rank]
}

# The timer's slack through each pin is taken before any path search,
# because a search with -through leaves filtered required times behind
# it. It only tells a cell without a timed path from a failed search. It
# is not used for the figures, because it carries no reconvergence credit
# and, on the routed block of release 1.0, read up to 38 ps more hold
# slack than the path through the same pin on 32 cells.
set side [expr {$corner eq "fast" ? "min" : "max"}]
set started [clock seconds]
set pin_slack [dict create]
foreach cell $cells {
    dict set pin_slack [dict get $cell name] [slack_of [get_pins "[dict get $cell name]/Y"] $side]
}

set untimed [dict create]
foreach class $classes {
    dict set untimed $class 0
}
set below 0
set paths {}
foreach cell $cells {
    set name  [dict get $cell name]
    set class [dict get $cell class]
    set bound [dict get $pin_slack $name]
    set end   [worst_path $cell $side]
    if {$end eq ""} {
        if {$bound ne ""} {
            lappend failures "$name no path found, $bound ps through its output"
        } else {
            dict incr untimed $class
        }
        continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {$bound ne "" && $slack < $bound - 0.01} {
        incr below
    }

    # A path end lives only until the next search, so its figures are
    # taken here.
    set transition [expr {[[$end path] edge] eq "^" ? "rise" : "fall"}]
    lappend paths [list $cell $slack $transition {*}[path_clocks $end]]
}

if {$corner eq "fast"} {

    # ------------------------------------------------------------------------
    # Hold at the fast corner
    # ------------------------------------------------------------------------

    set skews  [dict create]
    set worst  [dict create]
    set needed [dict create]
    set inputs [dict create]
    foreach entry $paths {
        lassign $entry cell slack transition start endpoint launch capture
        set class [dict get $cell class]
        dict lappend skews $class [expr {$capture - $launch}]
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack [dict get $cell name] $endpoint]
        }

        # Slack that would be left with the cell's own early delay taken out
        set arc [get_timing_edges -from [get_pins "[dict get $cell name]/A"] -to [get_pins "[dict get $cell name]/Y"]]
        set delay [get_property $arc delay_min_$transition]
        if {$slack - $delay < 8.0} {
            dict incr needed $class
        }
        if {$class eq "input"} {
            regexp {^([a-z]+(?:_in)?)} [dict get $cell driver] -> interface
            dict lappend inputs $interface $slack
        }
    }

    puts $report ""
    puts $report "Skew is capture minus launch clock latency on the worst hold path through each"
    puts $report "cell, in ps at the fast corner. Needed counts cells that would leave less than"
    puts $report "8 ps of hold slack without their own delay."
    puts $report ""
    puts $report [format "%-14s %6s %8s %8s %8s %8s %8s %7s  %s" \
        class cells untimed median p90 max "worst" needed "worst endpoint"]
    foreach class $classes {
        set values [lsort -real [expr {[dict exists $skews $class] ? [dict get $skews $class] : {}}]]
        set worst_slack ""
        set worst_end ""
        if {[dict exists $worst $class]} {
            lassign [dict get $worst $class] worst_slack worst_cell worst_end
        }
        if {[llength $values] == 0} {
            puts $report [format "%-14s %6d %8d %8s %8s %8s %8s %7s" [dict get $class_name $class] \
                [dict get $count $class] [dict get $untimed $class] - - - - -]
            continue
        }
        puts $report [format "%-14s %6d %8d %8.1f %8.1f %8.1f %8.1f %7d  %s" [dict get $class_name $class] \
            [dict get $count $class] [dict get $untimed $class] [percentile $values 0.5] \
            [percentile $values 0.9] [lindex $values end] $worst_slack \
            [expr {[dict exists $needed $class] ? [dict get $needed $class] : 0}] $worst_end]
    }
    puts $report [format "%-14s %6d" all [llength $cells]]
    if {$mixed > 0} {
        puts $report ""
        puts $report "$mixed functional cells also feed scan inputs or output ports."
    }

    puts $report ""
    puts $report [format "%-14s %6s %10s" "input port" cells "worst slack"]
    foreach interface [lsort [dict keys $inputs]] {
        set values [dict get $inputs $interface]
        puts $report [format "%-14s %6d %10.1f" $interface [llength $values] [tcl::mathfunc::min {*}$values]]
    }

} else {

    # ------------------------------------------------------------------------
    # Setup at the slow corner
    # ------------------------------------------------------------------------

    set limit  50.0
    set worst  [dict create]
    set under  [dict create]
    set listed {}
    foreach entry $paths {
        lassign $entry cell slack transition start endpoint
        set class [dict get $cell class]
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
        }
        if {$slack < $limit} {
            dict incr under $class
            lappend listed [list $slack [dict get $cell name] [dict get $cell master] $class $start $endpoint]
        }
    }

    puts $report ""
    puts $report "Worst setup slack at the slow corner of the paths through each class, in ps."
    puts $report ""
    puts $report [format "%-14s %6s %8s %10s %12s" class cells untimed "worst" "under $limit"]
    foreach class $classes {
        puts $report [format "%-14s %6d %8d %10s %12d" [dict get $class_name $class] [dict get $count $class] \
            [dict get $untimed $class] \
            [expr {[dict exists $worst $class] ? [format %.1f [dict get $worst $class]] : "-"}] \
            [expr {[dict exists $under $class] ? [dict get $under $class] : 0}]]
    }
    puts $report [format "%-14s %6d" all [llength $cells]]

    puts $report ""
    puts $report "Hold cells on a path with less than $limit ps of setup slack:"
    puts $report ""
    puts $report [format "%-12s %-20s %-14s %8s  %s" cell master class slack "startpoint to endpoint"]
    foreach entry [lsort -real -index 0 $listed] {
        lassign $entry slack name master class start endpoint
        puts $report [format "%-12s %-20s %-14s %8.1f  %s to %s" $name $master [dict get $class_name $class] \
            $slack $start $endpoint]
    }
    if {[llength $listed] == 0} {
        puts $report "none"
    }
}

puts $report ""
if {$below > 0} {
    puts $report "$below cells have a worst path with less slack than the timer gives their output pin."
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report "run time [expr {[clock seconds] - $started}] s for the paths"
puts $report [expr {[llength $failures] == 0 ? "RESULT PASS" : "RESULT FAIL [llength $failures] cells"}]
close $report
puts "hold_cells: [array get ::searches] path searches"
puts "hold_cells: $corner corner written to $::env(HOLD_REPORT)"
exit [expr {[llength $failures] == 0 ? 0 : 1}]
