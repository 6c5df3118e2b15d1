# ============================================================================
# scan_chain_swap.tcl
# Database with the scan inputs of two chains swapped
# ============================================================================

# The first flops of chains 4 and 9 trade their SI nets, so scan_in[4]
# feeds the body of chain 9 and scan_in[9] that of chain 4.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

set firsts [dict create]
set handle [open $::env(SCAN_REPORT)]
foreach line [split [read $handle] \n] {
    if {[regexp {^(4|9)\s+\d+\s+(\S+)\s+\S+$} $line -> chain name]} {
        dict set firsts $chain [$block findInst $name]
    }
}
close $handle
if {[dict size $firsts] != 2 || "NULL" in [dict values $firsts]} {
    puts stderr "scan_chain_swap: first flops of chains 4 and 9 not found"
    exit 1
}

set pin4 [[dict get $firsts 4] findITerm SI]
set pin9 [[dict get $firsts 9] findITerm SI]
set net4 [$pin4 getNet]
set net9 [$pin9 getNet]
$pin4 disconnect
$pin9 disconnect
$pin4 connect $net9
$pin9 connect $net4
write_db $::env(TARGET_ODB)
