# ============================================================================
# port_registers.tcl
# Registers on the port paths of the block
# ============================================================================

# Registers reached from a data input port, or reaching an output port,
# through logic only, or those of one direction. The scan chains' ends count, since their ports have
# budgets in both modes. The clock and scan_en, which is held in the
# functional mode, are left out. The resets are kept, as their
# synchronizers may count as port registers.
proc port_registers {block {directions {INPUT OUTPUT}}} {
    set found [dict create]
    foreach direction $directions {
        set queue {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getIoType] ne $direction || $name in {clk scan_en}} {
                continue
            }
            lappend queue [$bterm getNet]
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
                if {[$master isBlock]} {
                    continue
                }
                if {[regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} {
                    dict set found [$inst getName] 1
                    continue
                }
                if {[string match ICG* [$master getName]]} {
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
    return [dict keys $found]
}
