# ============================================================================
# handoff_ports.tcl
# Port timing of the routed block or its model
# ============================================================================

# PORT_SOURCE is layout (openroad, final database and SPEF) or model (sta,
# the hand-off Liberty linked through a wrapper of the port stub). Both
# sessions time the ports under the constraints below, so that the two
# tables differ only where the model differs from the layout.

set source  $::env(PORT_SOURCE)
set corner  $::env(PORT_CORNER)
set table   $::env(PORT_TABLE)

set corner_tags [dict create slow SS fast FF]
if {![dict exists $corner_tags $corner]} {
    error "handoff_ports: corner $corner is neither slow nor fast"
}

# ============================================================================
# Design
# ============================================================================

if {$source eq "layout"} {
    set platform $::env(PLATFORM_DIR)
    set libraries [glob -nocomplain \
        $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_[dict get $corner_tags $corner]_nldm_2*.lib*]
    if {[llength $libraries] < 10} {
        error "handoff_ports: only [llength $libraries] $corner libraries in $platform"
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_db $::env(PORT_ODB)
    read_spef $::env(PORT_SPEF)

} elseif {$source eq "model"} {
    read_liberty $::env(PORT_LIBERTY)

    # ------------------------------------------------------------------------
    # Wrapper of the stub
    # ------------------------------------------------------------------------

    set handle [open $::env(PORT_STUB) r]
    set stub [read $handle]
    close $handle
    set declarations {}
    set connections  {}
    foreach {- direction range name} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s+wire\s+(\[\d+:\d+\]\s+)?(\w+)\s*,?\s*$} $stub] {
        lappend declarations "    $direction wire [string trim $range] $name"
        lappend connections  "        .$name\($name\)"
    }
    if {[llength $declarations] == 0} {
        error "handoff_ports: no port found in $::env(PORT_STUB)"
    }
    set handle [open $::env(PORT_WRAPPER) w]
    puts $handle "module handoff_top (\n[join $declarations ",\n"]\n);\n"
    puts $handle "    snapshot_engine u_block (\n[join $connections ",\n"]\n    );\n\nendmodule"
    close $handle
    read_verilog $::env(PORT_WRAPPER)
    link_design handoff_top

    # Every pin of the model must be a port of the stub, and the reverse.
    # A bus is listed with its bits, so only the bits are compared.
    set model_names {}
    foreach pin [get_lib_pins -quiet */snapshot_engine/*] {
        lappend model_names [get_property $pin name]
    }
    set model_pins {}
    foreach name $model_names {
        if {$name in {VDD VSS} || [lsearch -glob $model_names "$name\\\[*"] >= 0} {
            continue
        }
        lappend model_pins $name
    }
    set stub_pins {}
    foreach port [get_ports *] {
        lappend stub_pins [get_full_name $port]
    }
    set missing {}
    foreach name $model_pins {
        if {$name ni $stub_pins} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name $stub_pins {
        if {$name ni $model_pins} {
            lappend extra $name
        }
    }

} else {
    error "handoff_ports: PORT_SOURCE is $source, not layout or model"
}

# ============================================================================
# Constraints
# ============================================================================

# Every port is timed from an edge of clk at the block's clk pin, with no
# outside delay, driver or derate, because the model holds none of them.
# axi_clk is not defined: the model can relate arcs only to a clock pin of
# the block, and clk reaches the AXI4-Lite registers through the gate. The
# period and uncertainties are sign-off's and cancel out of the table.
set period 1250
set setup_uncertainty 35
set hold_uncertainty  8

create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay  0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 10 [all_outputs]

# The resets are timed as clocked inputs on the setup side alone, which is
# what the model holds for them.
set_false_path -hold -from [get_ports {rst_n axil_rst_n dma_rst_n}]

# ============================================================================
# Port table
# ============================================================================

# Inputs give the setup and hold times at the pin, outputs the late and
# early clock-to-output delay, all in ps from the clk edge at the pin. A
# port without a timed path is written as none, and so is a port whose net
# reaches no cell, for which OpenSTA gives a slack of zero.
proc port_time {port side offset sign} {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
        return none
    }
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return none
    }
    return [format %.2f [expr {$offset + $sign * $slack}]]
}

set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ne "clk"} {
        dict set ports $name $port
    }
}

set times [dict create]
dict for {name port} $ports {
    set direction [get_property $port direction]

    # scan_en is held by case analysis, which leaves it no path in either.
    if {$name eq "scan_en"} {
        dict set times $name [list $direction none none]
    } elseif {$direction eq "input"} {
        dict set times $name [list $direction \
            [port_time $port max [expr {$period - $setup_uncertainty}] -1] \
            [port_time $port min [expr {-$hold_uncertainty}] -1]]
    } else {
        dict set times $name [list $direction \
            [port_time $port max [expr {$period - $setup_uncertainty}] -1] \
            [port_time $port min $hold_uncertainty 1]]
    }
}

# The model's late clock-to-output once more with no outside load. The
# model holds the 10 fF of the constraints inside its arcs, so this is the
# value that matches the layout's at 10 fF.
set unloaded [dict create]
if {$source eq "model"} {
    set_load 0 [all_outputs]
    dict for {name port} $ports {
        if {[lindex [dict get $times $name] 0] eq "output"} {
            dict set unloaded $name [port_time $port max [expr {$period - $setup_uncertainty}] -1]
        }
    }
}

set handle [open $table w]
puts $handle "# source $source corner $corner"
if {$source eq "model"} {
    puts $handle "# missing_in_stub [llength $missing] $missing"
    puts $handle "# missing_in_model [llength $extra] $extra"
}
foreach name [lsort -dictionary [dict keys $times]] {
    lassign [dict get $times $name] direction late early
    set bare [expr {[dict exists $unloaded $name] ? [dict get $unloaded $name] : "-"}]
    puts $handle [format "%-24s %-6s %10s %10s %10s" $name $direction $late $early $bare]
}
close $handle
puts "handoff_ports: [dict size $times] ports of the $source at the $corner corner in $table"
