# ============================================================================
# layout_image.tcl
# Instance boxes of a database for the layout picture
# ============================================================================

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

proc box_line {kind box} {
    return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
        set kind tap
    } elseif {[string match u_passthrough.* $name]} {
        set kind passthrough
    } elseif {[string match SDF* [$master getName]]} {
        set kind flop
    } elseif {[string match ICG* [$master getName]]} {
        set kind gate
    } else {
        set kind logic
    }
    puts $out [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND}} {
                puts $out [box_line pin $box]
            }
        }
    }
}
close $out
