# ============================================================================
# reset_removed.tcl
# Response queue copy without the out_valid reset
# ============================================================================

lassign $argv source output
set handle [open $source]
set text [read $handle]
close $handle

set count [regsub {(if \(reset\) begin\n)\s*out_valid <= 1'b0;\n} $text {\1} text]
if {$count != 1} {
    puts stderr "reset_removed: the out_valid reset was not found in $source"
    exit 1
}

file mkdir [file dirname $output]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
