# ============================================================================
# clock_report.tcl
# Clock insertion delay and skew in one mode at one corner
# ============================================================================

set corner   $::env(CLOCK_CORNER)
set platform $::env(PLATFORM_DIR)
set report   [open $::env(CLOCK_REPORT) w]

# ============================================================================
# Libraries, database, constraints and parasitics
# ============================================================================

set corner_tags [dict create slow SS fast FF]
if {![dict exists $corner_tags $corner]} {
    error "clock_report: corner $corner is neither slow nor fast"
}
set libraries [glob -nocomplain \
    $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_[dict get $corner_tags $corner]_nldm_2*.lib*]
if {[llength $libraries] < 10} {
    error "clock_report: only [llength $libraries] $corner libraries in $platform"
}
foreach library $libraries {
    read_liberty $library
}

# The macros have a typical view only, which serves both corners.
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set mode $::env(CLOCK_MODE)
if {![info exists ::sdc_mode] || $::sdc_mode ne $mode} {
    error "clock_report: $::env(CLOCK_SDC) does not set mode $mode"
}

# Shift holds scan_en at 1, and with it the test enable of every clock
# gate. OpenSTA passes no rising edge through an ICG whose enable is a
# constant 1, so the registers behind the gates would have no clock
# arrival. The tree's delays do not depend on that enable, so the constant
# goes and the shift clocks are timed through the open gates.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# ============================================================================
# Clock network
# ============================================================================

# Walk from the clk port through buffers, inverters and clock gates. Sinks
# behind the AXI4-Lite clock gate belong to axi_clk.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
if {$root_net eq "NULL"} {
    error "clock_report: the clk port is not connected"
}

set buffers     0
set gates       0
set direct      0
set registers   {}
set macros      {}
set queue       [list $root_net clk 0]
set seen        {}
set depth       0
while {[llength $queue] > 0} {
    set queue [lassign $queue net domain level]
    if {$net eq "NULL" || [$net getId] in $seen} {
        continue
    }
    lappend seen [$net getId]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list $inst $pin $domain]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            incr gates
            set gated [expr {[string match u_axi_clock_gate.* [$inst getName]] ? "axi_clk" : $domain}]
            lappend queue [[$inst findITerm GCLK] getNet] $gated [expr {$level + 1}]
        } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
            lappend registers [list $inst $pin $domain]
            set depth [expr {max($depth, $level)}]
            if {$net eq $root_net} {
                incr direct
            }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            incr buffers
            lappend queue [[$inst findITerm Y] getNet] $domain [expr {$level + 1}]
        }
    }
}

if {[llength $registers] == 0} {
    error "clock_report: no register on the clock network"
}
set flops 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        incr flops
    }
}
if {$buffers == 0 || $direct > 1} {
    error "clock_report: no built clock tree ($buffers buffers, $direct registers on the clk port net)"
}

# ============================================================================
# Latencies
# ============================================================================

# The latency of a sink is midway between its early and late arrival of the
# rising edge, in ps.
proc sink_latency {inst pin} {
    set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
    if {$sta_pin eq ""} {
        error "clock_report: [$inst getName]/$pin not found in the timing graph"
    }
    set vertex [lindex [$sta_pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || $path eq ""} {
            error "clock_report: no clock arrival at [$inst getName]/$pin"
        }
        lappend times [$path arrival]
    }
    return [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

# count, min, mean, max and spread of a list of latencies
proc summary {values} {
    set count [llength $values]
    if {$count == 0} {
        return {0 0 0 0 0}
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [list $count $low $mean $high [expr {$high - $low}]]
}

set latency [dict create]
set by_domain [dict create clk {} axi_clk {}]
foreach sink $registers {
    lassign $sink inst pin domain
    set value [sink_latency $inst $pin]
    dict set latency [$inst getName] $value
    dict lappend by_domain $domain $value
}

# ============================================================================
# Report
# ============================================================================

puts $report "clock_report: mode $mode, corner $corner, parasitics $parasitics"
puts $report "database $::env(CLOCK_ODB)"
puts $report "constraints $::env(CLOCK_SDC)"
puts $report ""
puts $report [format "%-28s %6d" "tree buffers and inverters" $buffers]
puts $report [format "%-28s %6d" "clock gates" $gates]
puts $report [format "%-28s %6d" "registers" [llength $registers]]
set off_tree [expr {$flops - [llength $registers]}]
puts $report [format "%-28s %6d  %s" "registers off the tree" $off_tree [expr {$off_tree ? "FAIL" : "PASS"}]]
puts $report [format "%-28s %6d" "macros" [llength $macros]]
puts $report [format "%-28s %6d" "deepest register level" $depth]

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

puts $report ""
puts $report [format "%-20s %6s %8s %8s %8s %8s" "insertion (ps)" count min mean max skew]
set all_values [concat {*}[dict values $by_domain]]
foreach {label values} [list "all registers" $all_values \
                             "clk registers" [dict get $by_domain clk] \
                             "axi_clk registers" [dict get $by_domain axi_clk]] {
    lassign [summary $values] count low mean high spread
    puts $report [format "%-20s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high $spread]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# A port register must lie within max(5% of its clock period, 30 ps) of the
# mean arrival at all registers of its clock. The port registers of an
# interface are the registers that its input ports reach, or that reach
# its output ports, through logic only.
set interfaces {
    hw        clk      {^hw_}
    hr        clk      {^hr_}
    cpl       clk      {^cpl_}
    rsp       clk      {^rsp_}
    dst       clk      {^dst_}
    dma_in    clk      {^dma_in_}
    dma_out   clk      {^dma_out_}
    axil      axi_clk  {^axil_}
    scan      clk      {^scan_(in|out)}
}

proc port_registers {block pattern} {
    set found [dict create]
    foreach direction {INPUT OUTPUT} {
        set queue {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] eq $direction && [regexp $pattern [$bterm getName]]} {
                lappend queue [$bterm getNet]
            }
        }
        set seen [dict create]
        while {[llength $queue] > 0} {
            set queue [lassign $queue net]
            if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                set forward [expr {$direction eq "INPUT"}]
                if {($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [string match ICG* [$master getName]]} {
                    continue
                }
                if {[regexp {^(SDF|DFF)} [$master getName]]} {
                    dict set found [$inst getName] 1
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$forward ? [$other isOutputSignal] : ([$other isInputSignal]
                                                              && [$other getSigType] eq "SIGNAL")} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    return $found
}

puts $report ""
puts $report [format "%-9s %-8s %6s %8s %8s %8s %8s %8s %8s  %s" \
    interface clock count min mean max skew offset window result]
set failures 0
foreach {interface domain pattern} $interfaces {
    set domain_mean [lindex [summary [dict get $by_domain $domain]] 2]
    set window [expr {max(0.05 * [get_property [get_clocks $domain] period], 30.0)}]
    set members [port_registers $block $pattern]
    set values {}
    foreach sink $registers {
        lassign $sink inst pin sink_domain
        if {$sink_domain eq $domain && [dict exists $members [$inst getName]]} {
            lappend values [dict get $latency [$inst getName]]
        }
    }
    lassign [summary $values] count low mean high spread
    if {$count == 0} {
        puts $report [format "%-9s %-8s %6d  FAIL no register on ports %s" $interface $domain 0 $pattern]
        incr failures
        continue
    }
    set offset [expr {max($high - $domain_mean, $domain_mean - $low)}]
    set result [expr {$offset <= $window ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
        incr failures
    }
    puts $report [format "%-9s %-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" \
        $interface $domain $count $low $mean $high $spread $offset $window $result]
}

# ----------------------------------------------------------------------------
# Macros against their registers
# ----------------------------------------------------------------------------

# Registers within six cells of logic before a macro's inputs or after its
# outputs
proc neighbour_registers {macro direction} {
    set found {}
    set queue {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk")
            || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend queue $net 0
        }
    }
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net level]
        if {[$net getId] in $seen || $level > 6} {
            continue
        }
        lappend seen [$net getId]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            set onward [expr {$direction eq "in" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
            if {!$onward} {
                continue
            }
            if {[regexp {^(SDF|DFF)} [$master getName]]} {
                if {$direction eq "in" || [[$iterm getMTerm] getName] eq "D"} {
                    dict set found [$inst getName] 1
                }
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$other getSigType] ne "SIGNAL"} {
                    continue
                }
                if {($direction eq "in" && [$other isInputSignal]) || ($direction eq "out" && [$other isOutputSignal])} {
                    lappend queue $next [expr {$level + 1}]
                }
            }
        }
    }
    return [dict keys $found]
}

puts $report ""
puts $report [format "%-40s %8s %14s %14s %10s %10s" \
    macro latency "drivers n/mean" "loads n/mean" "to drivers" "to loads"]
set macro_pins [dict create]
foreach sink $macros {
    dict set macro_pins "[[lindex $sink 0] getName]/[lindex $sink 1]" $sink
}
foreach name [lsort [dict keys $macro_pins]] {
    lassign [dict get $macro_pins $name] inst pin domain
    set macro_latency [sink_latency $inst $pin]
    set columns {}
    foreach direction {in out} {
        set values {}
        foreach register [neighbour_registers $inst $direction] {
            if {[dict exists $latency $register]} {
                lappend values [dict get $latency $register]
            }
        }
        lassign [summary $values] count low mean
        lappend columns $count $mean
    }
    lassign $columns driver_count driver_mean load_count load_mean
    puts $report [format "%-40s %8.1f %5d %8.1f %5d %8.1f %10.1f %10.1f" \
        $name $macro_latency $driver_count $driver_mean $load_count $load_mean \
        [expr {$driver_count ? $macro_latency - $driver_mean : 0}] \
        [expr {$load_count ? $load_mean - $macro_latency : 0}]]
}

if {$off_tree > 0} {
    incr failures
}
puts $report ""
puts $report [expr {$failures == 0 ? "RESULT PASS" : "RESULT FAIL $failures items"}]
close $report
puts "clock_report: mode $mode, $corner corner written to $::env(CLOCK_REPORT)"
