# ============================================================================
# ci_steps.tcl
# Runs the continuous-integration steps and counts them
# ============================================================================

# Each argument is one make target, and a lone "|" starts another lane.
# Lanes run side by side and the steps of a lane in order. Every step runs
# even after a failure, so one landing shows every miss at once. The output
# of a step is printed whole when it ends, so lanes never interleave.
set lanes [list {}]
foreach argument $argv {
    if {$argument eq "|"} {
        lappend lanes {}
    } else {
        lset lanes end [concat [lindex $lanes end] [list $argument]]
    }
}

set passed   0
set failed   0
set missed   {}
set running  0

proc start_step {lane} {
    global lanes running pipes output
    set steps [lindex $lanes $lane]
    if {[llength $steps] == 0} {
        return
    }
    lset lanes $lane [lrange $steps 1 end]
    set target [lindex $steps 0]
    set pipe [open "|make --no-print-directory $target 2>@1" r]
    fconfigure $pipe -blocking 0 -buffering line
    set output($pipe) {}
    dict set pipes $pipe [list $lane $target [clock seconds]]
    incr running
    fileevent $pipe readable [list read_step $pipe]
}

proc read_step {pipe} {
    global output
    while {[gets $pipe line] >= 0} {
        lappend output($pipe) $line
    }
    if {![eof $pipe]} {
        return
    }
    finish_step $pipe
}

proc finish_step {pipe} {
    global pipes output passed failed missed running
    lassign [dict get $pipes $pipe] lane target started
    fconfigure $pipe -blocking 1
    set status [catch {close $pipe}]
    set seconds [expr {[clock seconds] - $started}]
    puts "==== $target"
    puts [join $output($pipe) \n]
    if {$status == 0} {
        incr passed
        puts "==== $target: PASS ($seconds s)"
    } else {
        incr failed
        lappend missed $target
        puts "==== $target: FAIL ($seconds s)"
    }
    flush stdout
    unset output($pipe)
    dict unset pipes $pipe
    incr running -1
    start_step $lane
    if {$running == 0} {
        set ::finished 1
    }
}

set pipes [dict create]
for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
    start_step $lane
}
if {$running > 0} {
    vwait ::finished
}

if {$failed > 0} {
    puts "failed steps: [join $missed {, }]"
}
puts "ci: $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
