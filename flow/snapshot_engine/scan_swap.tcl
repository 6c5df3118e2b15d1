# ============================================================================
# scan_swap.tcl
# Plain flip-flops swapped for scan flip-flops
# ============================================================================

# DFFHQNxN becomes SDFHxN (DFFLQN becomes SDFL) with D, CLK and QN kept and
# SE on scan_en. SI stays open until scan_stitch.tcl orders the chains by
# placement. Flops with an asynchronous set or reset have no scan twin in
# the kit and stay out of the chains.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
            incr kept
            puts "scan_swap: no scan twin for [$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavor}]
    if {$scan_master eq "NULL"} {
        error "scan_swap: SDF${edge}x${drive}_ASAP7_75t_${flavor} not in the libraries"
    }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
}

puts "scan_swap: $swapped flops swapped to scan, $kept sequential cells kept"
if {$swapped == 0} {
    error "scan_swap: no flop swapped"
}
