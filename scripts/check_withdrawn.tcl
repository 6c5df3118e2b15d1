# ============================================================================
# check_withdrawn.tcl
# No withdrawn macro in netlists, layouts or platform
# ============================================================================

# Runs under openroad, which alone can open an .odb, or under tclsh for the
# other formats. openroad passes no arguments, so the file list also comes in
# through WITHDRAWN_CHECK_ARGS.

set withdrawn fakeram_256x128

if {[info exists ::env(WITHDRAWN_CHECK_ARGS)] && [llength $argv] == 0} {
    set argv $::env(WITHDRAWN_CHECK_ARGS)
}

set platform ""
set files {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set arg [lindex $argv $i]
    if {$arg eq "-platform"} {
        incr i
        set platform [lindex $argv $i]
    } else {
        lappend files $arg
    }
}
if {$platform eq "" && [llength $files] == 0} {
    puts stderr "check_withdrawn: nothing to check"
    exit 2
}

set faults {}

proc fault {path text} {
    lappend ::faults "$path: $text"
}

# ----------------------------------------------------------------------------
# Readers by format
# ----------------------------------------------------------------------------

proc read_bytes {path} {
    set handle [open $path rb]
    set content [read $handle]
    close $handle
    if {[string match *.gz $path]} {
        set content [zlib gunzip $content]
    }
    return $content
}

proc check_text {path} {
    set number 0
    foreach line [split [read_bytes $path] "\n"] {
        incr number
        if {[regexp "\\m${::withdrawn}\\M" $line]} {
            fault $path "line $number names $::withdrawn"
        }
    }
}

# GDS records: 2-byte length, 1-byte type, 1-byte data type. STRNAME (0x06)
# names a cell, SNAME (0x12) and the AREF's SNAME name a placed one.
proc check_gds {path} {
    set data [read_bytes $path]
    set size [string length $data]
    set offset 0
    set cells 0
    while {$offset + 4 <= $size} {
        binary scan $data @${offset}Sucucu length type datatype
        if {$length < 4} {
            fault $path "unreadable record at byte $offset"
            return
        }
        if {$type == 0x06 || $type == 0x12} {
            set name [string trimright [string range $data [expr {$offset + 4}] [expr {$offset + $length - 1}]] "\0"]
            incr cells
            if {$name eq $::withdrawn} {
                fault $path "GDS cell or reference $name at byte $offset"
            }
        }
        if {$type == 0x04} {
            break
        }
        incr offset $length
    }
    if {$cells == 0} {
        fault $path "no cell found in the GDS"
    }
}

proc check_odb {path} {
    if {[info commands odb::dbDatabase_create] eq ""} {
        fault $path "an .odb needs openroad to be read"
        return
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getName] eq $::withdrawn} {
                fault $path "master $::withdrawn in library [$lib getName]"
            }
        }
    }
    set block [[$db getChip] getBlock]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::withdrawn} {
            fault $path "instance [$inst getName] of $::withdrawn"
        }
    }
    odb::dbDatabase_destroy $db
}

# ----------------------------------------------------------------------------
# Given files
# ----------------------------------------------------------------------------

foreach path $files {
    if {![file isfile $path]} {
        fault $path "missing"
        continue
    }
    switch -glob -- $path {
        *.odb   { check_odb $path }
        *.gds   -
        *.gds.gz { check_gds $path }
        *.v     -
        *.sv    -
        *.vg    -
        *.def   -
        *.lef   -
        *.lib   { check_text $path }
        default { fault $path "unknown format" }
    }
}

# ----------------------------------------------------------------------------
# Platform copy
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

if {$platform ne ""} {
    if {![file isfile $platform/config.mk]} {
        fault $platform "not a platform"
    }
    foreach path [walk $platform] {
        if {[string match "*${withdrawn}*" [file tail $path]]} {
            fault $path "view of $withdrawn"
        } elseif {[string first $withdrawn [read_bytes $path]] >= 0} {
            fault $path "names $withdrawn"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach line $faults {
    puts "check_withdrawn: FAIL $line"
}
if {[llength $faults] > 0} {
    exit 1
}
puts "check_withdrawn: PASS [llength $files] files[expr {$platform ne {} ? { and the platform copy} : {}}]"
exit 0
