#!/usr/bin/env tclsh
# ============================================================================
# memory_setup.tcl
# Run-time ASAP7 platform without the withdrawn macro
# ============================================================================

set withdrawn fakeram_256x128

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh memory_setup.tcl SOURCE_PLATFORM TARGET_PLATFORM"
    exit 2
}
lassign $argv source target

if {![file isdirectory $source]} {
    puts stderr "memory_setup: no platform at $source"
    exit 1
}

# ----------------------------------------------------------------------------
# Fresh copy
# ----------------------------------------------------------------------------

file delete -force $target
file mkdir [file dirname $target]
file copy $source $target

# ----------------------------------------------------------------------------
# Withdrawn views
# ----------------------------------------------------------------------------

proc walk {dir} {
    set found {}
    foreach path [glob -nocomplain -directory $dir *] {
        if {[file type $path] eq "directory"} {
            lappend found {*}[walk $path]
        } else {
            lappend found $path
        }
    }
    return $found
}

set removed 0
foreach path [walk $target] {
    if {[string match "*${withdrawn}*" [file tail $path]]} {
        file delete $path
        puts "memory_setup: removed [string range $path [string length $target]+1 end]"
        incr removed
    }
}
if {$removed == 0} {
    puts stderr "memory_setup: no view of $withdrawn found in $source"
    exit 1
}

# ----------------------------------------------------------------------------
# References in configuration files
# ----------------------------------------------------------------------------

# Only plain-text settings are edited. The views of other cells never name
# the withdrawn shape, and the final scan below holds them to that.
set text_types {.mk .cfg .tcl .json .yaml .txt .sdc .py}
foreach path [walk $target] {
    if {[file extension $path] ni $text_types} {
        continue
    }
    set handle [open $path r]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept [lsearch -all -inline -not $lines "*${withdrawn}*"]
    if {[llength $kept] != [llength $lines]} {
        set handle [open $path w]
        puts -nonewline $handle [join $kept "\n"]
        close $handle
        puts "memory_setup: dropped [expr {[llength $lines] - [llength $kept]}] lines from [file tail $path]"
    }
}

# ----------------------------------------------------------------------------
# Final scan
# ----------------------------------------------------------------------------

set left {}
foreach path [walk $target] {
    if {[string match "*${withdrawn}*" [file tail $path]]} {
        lappend left $path
        continue
    }
    set handle [open $path rb]
    set content [read $handle]
    close $handle
    if {[string match *.gz $path]} {
        set content [zlib gunzip $content]
    }
    if {[string first $withdrawn $content] >= 0} {
        lappend left $path
    }
}
if {[llength $left] > 0} {
    puts stderr "memory_setup: $withdrawn still named in: [join $left {, }]"
    exit 1
}

puts "memory_setup: platform copy at $target, $removed views of $withdrawn removed"
