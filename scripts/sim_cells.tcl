# ============================================================================
# sim_cells.tcl
# Simulation cell models for netlist and RTL runs
# ============================================================================

lassign $argv action source output
if {$action ni {wrappers icg} || $output eq ""} {
    error "usage: sim_cells.tcl wrappers KIT_VERILOG_DIR OUTPUT | icg CELL OUTPUT"
}
file mkdir [file dirname $output]

# ----------------------------------------------------------------------------
# Behavioural clock gate
# ----------------------------------------------------------------------------

if {$action eq "icg"} {
    set file [open $output w]
    puts $file "`timescale 1ns/1ps"
    puts $file "module $source (GCLK, ENA, SE, CLK);"
    puts $file "  output GCLK;"
    puts $file "  input  ENA, SE, CLK;"
    puts $file "  reg    enable_latch;"
    puts $file "  always @(CLK or ENA or SE)"
    puts $file "    if (!CLK)"
    puts $file "      enable_latch = ENA | SE;"
    puts $file "  assign GCLK = CLK & enable_latch;"
    puts $file "endmodule"
    close $file
    exit 0
}

# ----------------------------------------------------------------------------
# LVT and SLVT wrappers around the RVT models
# ----------------------------------------------------------------------------

# The kit ships models for RVT only. Each LVT and SLVT cell becomes a
# wrapper around its RVT twin, which has the same function.
set files [glob -nocomplain -directory $source asap7sc7p5t_*_RVT_*.v empty.v]
if {[llength $files] < 6} {
    error "sim_cells: expected five RVT model files and empty.v in $source, found [llength $files]"
}

set cells [dict create]
foreach path [lsort $files] {
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach piece [split [string map [list "\nendmodule" \x01] $text] \x01] {
        if {![regexp {\nmodule\s+(\w+_ASAP7_75t_R)\s*[(;](.*)$} $piece -> name body]} {
            continue
        }
        set ports {}
        foreach {- direction names} [regexp -all -inline -line {^\s*(input|output)\s+([^;]+);} $body] {
            foreach port [split [string map {" " "" "\t" ""} $names] ,] {
                lappend ports $direction $port
            }
        }
        dict set cells [string range $name 0 end-2] $ports
    }
}
if {[dict size $cells] < 150} {
    error "sim_cells: only [dict size $cells] cells read from $source"
}

# Flop and latch outputs get 10 ps. The netlist has no delays, so without it
# a flop late in the clock tree could take the new value of a flop early in
# the tree within one time step.
set file [open $output w]
puts $file "`timescale 1ns/1ps"
dict for {base ports} $cells {
    set delay [expr {[regexp {^(DFF|SDF|DHL|DLL)} $base] ? "#0.010 " : ""}]
    foreach flavor {L SL} {
        set names {}
        foreach {direction port} $ports {
            lappend names $port
        }
        puts $file ""
        if {$names eq ""} {
            puts $file "module ${base}_$flavor;"
            puts $file "endmodule"
            continue
        }
        puts $file "module ${base}_$flavor ([join $names {, }]);"
        set connections {}
        foreach {direction port} $ports {
            puts $file "  $direction $port;"
            if {$direction eq "output"} {
                puts $file "  wire ${port}_cell;"
                lappend connections ".$port\(${port}_cell\)"
            } else {
                lappend connections ".$port\($port\)"
            }
        }
        puts $file "  ${base}_R model ([join $connections {, }]);"
        foreach {direction port} $ports {
            if {$direction eq "output"} {
                puts $file "  assign $delay$port = ${port}_cell;"
            }
        }
        puts $file "endmodule"
    }
}
close $file
puts "sim_cells: [dict size $cells] cells, LVT and SLVT wrappers in $output"
