# ============================================================================
# eco_extract.tcl
# Extraction of one ECO round's routed database
# ============================================================================

# Extracts eco_route<ECO_ROUND>.odb as the finish stage extracts its
# database and writes the parasitics beside it. The extraction drops the
# detailed router's patches from the database in memory, so this session
# writes no database: eco_slew.tcl reads the routed one with these
# parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {![info exists ::env(ECO_ROUND)] || ![string is integer -strict $::env(ECO_ROUND)]} {
    error "eco_extract: ECO_ROUND must be a round number"
}
set name eco_route$::env(ECO_ROUND)
set odb $::env(RESULTS_DIR)/$name.odb
if {![file exists $odb]} {
    error "eco_extract: $odb is missing"
}
read_db $odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$name.spef
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
    error "eco_extract: no parasitics written to $spef"
}
puts "eco_extract: $name extracted to $spef"
