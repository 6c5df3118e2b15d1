# ============================================================================
# eco.tcl
# Power grid, clock, slew, setup and hold repair on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_FINAL_REPORT_TCL)

set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's own extraction when a run left one, else OpenRCX with the
# platform's rules.
set spef_dir $::env(ECO_SPEF_DIR)
set spef_files [dict create slow $spef_dir/SS.spef fast $spef_dir/FF.spef]
if {[file exists [dict get $spef_files slow]] && [file exists [dict get $spef_files fast]]} {
    dict for {corner spef} $spef_files {
        read_spef -corner $corner $spef
    }
    puts "eco: sign-off's parasitics read"
} else {
    puts "eco: no sign-off parasitics in $spef_dir, extracting"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# With ECO_SCOPE = grid only the power grid changes, and no signal is
# routed again.
set block [ord::get_db_block]
if {[info exists ::env(ECO_SCOPE)] && $::env(ECO_SCOPE) eq "grid"} {
    source $::env(BLOCK_DIR)/eco_grid.tcl
    file mkdir $::env(RESULTS_DIR)
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
source $::env(BLOCK_DIR)/eco_clock.tcl
source $::env(BLOCK_DIR)/eco_grid.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Slew first, since sign-off found pins over the Liberty limit on routed
# nets that the estimates before routing had kept under it. Setup is then
# repaired with a margin for the new wires' parasitics, and hold last.
repair_design -verbose
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# The detailed router stopped with DRT-1231 on the scan enable pin of a
# flop that a new cell abutted (first ECO attempt on run 11), so new and
# moved cells keep a site clear on each side.
set_placement_padding -global -left 1 -right 1

# Cells that the repair left as they were are locked while the new and
# resized ones are legalized, so that only those move and the wires of the
# rest stay.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations $name]
        && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] cells held in place"

# Nets whose pins were added, resized or moved lose their wires, so the
# detailed router takes them up again from the new guides.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $::eco_changed_nets {
    if {![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

# Both earlier attempts on run 11 stopped with DRT-1231 on the scan enable
# pin of an ordering table flop that no repair had touched, padding or not.
# The scan enable branch that reaches it is routed again as a whole.
set stuck [$block findInst {u_ordering_table.table_entry\[34\].tag\[16\]$_DFF_P_}]
if {$stuck ne "NULL"} {
    set net [[$stuck findITerm SE] getNet]
    dict set touched [$net getName] $net
}

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
