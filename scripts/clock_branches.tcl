# ============================================================================
# clock_branches.tcl
# Clock arrival by tree branch in one mode and corner
# ============================================================================

set corner   $::env(CLOCK_CORNER)
set platform $::env(PLATFORM_DIR)
set report   [open $::env(CLOCK_REPORT) w]
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow snapshot_engine]

# ============================================================================
# Libraries, database, constraints and parasitics
# ============================================================================

set corner_tags [dict create slow SS fast FF]
if {![dict exists $corner_tags $corner]} {
    error "clock_branches: corner $corner is neither slow nor fast"
}
set libraries [glob -nocomplain \
    $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_[dict get $corner_tags $corner]_nldm_2*.lib*]
if {[llength $libraries] < 10} {
    error "clock_branches: only [llength $libraries] $corner libraries in $platform"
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
    error "clock_branches: $::env(CLOCK_SDC) does not set mode $mode"
}

# Shift holds the test enable of every clock gate at 1, and OpenSTA then
# passes no rising edge through the gates (see clock_report.tcl).
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Sign-off's SPEF, or the flow's estimate at global route or at the tree
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set estimate [expr {[info exists ::env(CLOCK_ESTIMATE)] ? $::env(CLOCK_ESTIMATE) : ""}]
if {$spef ne "" && $estimate ne ""} {
    error "clock_branches: give CLOCK_SPEF or CLOCK_ESTIMATE, not both"
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} elseif {$estimate eq "global_route"} {
    source $platform/setRC.tcl
    source $flow_dir/parasitics.tcl
    if {![grt::have_routes]} {
        set guides [expr {[info exists ::env(CLOCK_GUIDES)] ? $::env(CLOCK_GUIDES) : ""}]
        if {$guides eq ""} {
            error "clock_branches: $::env(CLOCK_ODB) holds no global routes and no CLOCK_GUIDES is given"
        }
        read_guides $guides
        set parasitics "estimated from global routes ([file tail $guides], parasitics.tcl)"
    } else {
        set parasitics "estimated from global routes (parasitics.tcl)"
    }
    estimate_parasitics -global_routing
} elseif {$estimate in {placement ""}} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement (clock wire on M5)"
} else {
    error "clock_branches: CLOCK_ESTIMATE $estimate is neither global_route nor placement"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# ============================================================================
# Clock network
# ============================================================================

# Walk down from the clk port and keep, for every sink, the clock cells
# above it from the root down. Cells without an output net (the tree
# builder's dummy loads) end their walk.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
if {$root_net eq "NULL"} {
    error "clock_branches: the clk port is not connected"
}

set sinks   {}
set buffers 0
set direct  0
set queue   [list $root_net {}]
set seen    {}
while {[llength $queue] > 0} {
    set queue [lassign $queue net chain]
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
        if {[[$inst getMaster] isBlock]
            || ([regexp {^(SDF|DFF|ASYNC_DFF)} $master] && $pin eq "CLK")} {
            lappend sinks [list $inst $pin $chain]
            if {$net eq $root_net && ![[$inst getMaster] isBlock]} {
                incr direct
            }
            continue
        }
        if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
            error "clock_branches: the clock reaches [$inst getName]/$pin"
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            incr buffers
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet] [concat $chain [list [list $inst $pin]]]
            }
        }
    }
}
if {[llength $sinks] == 0} {
    error "clock_branches: no register on the clock network"
}
if {$buffers == 0 || $direct > 1} {
    error "clock_branches: no built clock tree ($buffers buffers, $direct registers on the clk port net)"
}

# ============================================================================
# Branches
# ============================================================================

# The branch of a sink is set by the clock cell nearest to it that marks
# one: a port register or memory buffer, a clock gate, a local buffer of an
# ordering table gate (with that gate), a delay buffer of the root chain. Below the tree
# builder's own buffers alone it is the register tree. A cell of any other
# name starts a branch named after its prefix, so a new tree is reported
# rather than refused. The head is the pin where the branch leaves the
# tree above it.
set gate_branches {
    u_ordering_table.*  ordering_table
    u_set_pipeline.*    set_pipeline_gates
    u_passthrough.*     passthrough_gates
    u_command_queue.*   command_queue_gates
    u_response_queue.*  response_queue_gates
    u_axi_clock_gate.*  axi_gate
}

proc name_prefix {name} {
    if {![regexp {^([A-Za-z]+(_[A-Za-z]+)*)} $name -> prefix]} {
        error "clock_branches: no name prefix in clock cell $name"
    }
    return $prefix
}

proc sink_branch {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $chain $index] inst pin
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match port_clock_buffer_* $name]} {
            return [list port_buffers $inst $pin]
        }
        if {[string match memory_clock_buffer_* $name]} {
            return [list memory_buffers $inst $pin]
        }
        if {[string match table_clock_buffer_* $name]} {
            set head [lindex $chain $index]
            if {$index > 0 && [string match u_ordering_table.* [[lindex $chain $index-1 0] getName]]} {
                set head [lindex $chain $index-1]
            }
            return [list ordering_table {*}$head]
        }
        if {[string match ICG* $master]} {
            foreach {pattern branch} $::gate_branches {
                if {[string match $pattern $name]} {
                    return [list $branch $inst $pin]
                }
            }
            return [list "[lindex [split $name .] 0]_gates" $inst $pin]
        }
        if {[string match delaybuf_* $name]} {
            set first $index
            while {$first > 0 && [string match delaybuf_* [[lindex $chain $first-1 0] getName]]} {
                incr first -1
            }
            return [list delay_chain {*}[lindex $chain $first]]
        }
        if {![string match clkbuf_* $name]} {
            return [list [name_prefix $name] $inst $pin]
        }
    }
    if {[llength $chain] == 0} {
        return {}
    }
    return [list register_tree {*}[lindex $chain 0]]
}

# ============================================================================
# Arrivals
# ============================================================================

# Midway between the early and late arrival of the rising edge, in ps
proc arrival {inst pin} {
    set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
    if {$sta_pin eq ""} {
        error "clock_branches: [$inst getName]/$pin not found in the timing graph"
    }
    set vertex [lindex [$sta_pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || $path eq ""} {
            error "clock_branches: no clock arrival at [$inst getName]/$pin"
        }
        lappend times [$path arrival]
    }
    return [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

# count, min, mean, max and spread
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

set by_branch    [dict create]
set head_times   [dict create]
set clk_sinks    {}
set latency      [dict create]
set dump_lines   {}
foreach sink $sinks {
    lassign $sink inst pin chain
    set name  "[$inst getName]/$pin"
    set found [sink_branch $chain]
    if {[llength $found] == 0} {
        error "clock_branches: $name has no clock cell above it"
    }
    lassign $found branch head_inst head_pin
    set value [arrival $inst $pin]
    set head  "[$head_inst getName]/$head_pin"
    if {![dict exists $head_times $branch $head]} {
        dict set head_times $branch $head [arrival $head_inst $head_pin]
    }
    dict lappend by_branch $branch $value
    dict set latency [$inst getName] $value
    set is_register [expr {![[$inst getMaster] isBlock]}]
    set on_axi 0
    foreach cell $chain {
        if {[string match u_axi_clock_gate.* [[lindex $cell 0] getName]]} {
            set on_axi 1
        }
    }
    if {$is_register && !$on_axi} {
        lappend clk_sinks [list $name $branch $value]
    }
    lappend dump_lines [format "%s %s %.2f" $name $branch $value]
}

# ============================================================================
# Report
# ============================================================================

puts $report "clock_branches: mode $mode, corner $corner, parasitics $parasitics"
puts $report "database $::env(CLOCK_ODB)"
puts $report "constraints $::env(CLOCK_SDC)"
puts $report ""
puts $report [format "%-28s %6d" "sinks" [llength $sinks]]
puts $report [format "%-28s %6d" "clk register pins" [llength $clk_sinks]]
puts $report [format "%-28s %6d" "tree buffers and inverters" $buffers]

# ----------------------------------------------------------------------------
# Arrival by branch
# ----------------------------------------------------------------------------

# The skew without a branch is that of the clk registers left once the
# branch is taken out.
set clk_values [lmap sink $clk_sinks {lindex $sink 2}]
lassign [summary $clk_values] clk_count clk_low clk_mean clk_high clk_skew

puts $report ""
puts $report [format "%-24s %6s %8s %8s %8s %8s %6s %8s %8s" \
    "branch (ps)" count min mean max spread heads head without]
foreach branch [lsort [dict keys $by_branch]] {
    lassign [summary [dict get $by_branch $branch]] count low mean high spread
    set heads [dict values [dict get $head_times $branch]]
    set others {}
    foreach sink $clk_sinks {
        if {[lindex $sink 1] ne $branch} {
            lappend others [lindex $sink 2]
        }
    }
    puts $report [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f %6d %8.1f %8.1f" \
        $branch $count $low $mean $high $spread [llength $heads] \
        [lindex [summary $heads] 2] [lindex [summary $others] 4]]
}

# ----------------------------------------------------------------------------
# Skew of the clk registers
# ----------------------------------------------------------------------------

set sorted [lsort -real -index 2 $clk_sinks]
puts $report ""
puts $report [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" \
    "clk registers" $clk_count $clk_low $clk_mean $clk_high $clk_skew]
foreach {label sink} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
    lassign $sink name branch value
    puts $report [format "%-8s %8.1f  %-22s %s" $label $value $branch $name]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The registers on port paths as the flow finds them, each against the
# mean arrival at all registers of its clock
source $flow_dir/port_registers.tcl

set clk_members [dict create]
foreach sink $clk_sinks {
    dict set clk_members [lindex [split [lindex $sink 0] /] 0] 1
}
set port_clk {}
foreach inst_name [port_registers $block] {
    if {[dict exists $clk_members $inst_name]} {
        lappend port_clk [dict get $latency $inst_name]
    }
}
if {[llength $port_clk] == 0} {
    error "clock_branches: no port register on clk"
}
lassign [summary $port_clk] count low mean high spread
puts $report ""
puts $report [format "%-24s %6s %8s %8s %8s %8s %8s %8s" \
    "port registers (ps)" count min mean max spread "to mean" offset]
puts $report [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
    "clk" $count $low $mean $high $spread [expr {$mean - $clk_mean}] \
    [expr {max($high - $clk_mean, $clk_mean - $low)}]]
close $report

# ----------------------------------------------------------------------------
# Sink dump
# ----------------------------------------------------------------------------

if {[info exists ::env(CLOCK_DUMP)] && $::env(CLOCK_DUMP) ne ""} {
    set dump [open $::env(CLOCK_DUMP) w]
    puts $dump [join [lsort $dump_lines] \n]
    close $dump
}
puts "clock_branches: mode $mode, $corner corner written to $::env(CLOCK_REPORT)"
