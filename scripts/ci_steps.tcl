# ============================================================================
# ci_steps.tcl
# Runs the continuous-integration steps and counts them
# ============================================================================

# Each argument is one make target. Every step runs even after a failure,
# so one landing shows every miss at once.
set passed 0
set failed 0
set missed {}

foreach target $argv {
    puts "==== $target"
    flush stdout
    set status [catch {exec make --no-print-directory $target >@ stdout 2>@ stderr} message]
    if {$status == 0} {
        incr passed
        puts "==== $target: PASS"
    } else {
        incr failed
        lappend missed $target
        puts "==== $target: FAIL"
    }
    flush stdout
}

if {$failed > 0} {
    puts "failed steps: [join $missed {, }]"
}
puts "ci: $passed passed, $failed failed"
exit [expr {$failed > 0}]
