# ============================================================================
# eco_apply.tcl : apply a list of cell swaps to a routed database
# ============================================================================

read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

set list [open $::env(ECO_SWAPS)]
set count 0
while {[gets $list line] >= 0} {
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "eco_apply: $name is not a $from"
    }
    $inst swapMaster [$db findMaster $to]
    incr count
}
close $list

utl::info FLW 973 "Applied $count swaps."
write_db $::env(ECO_OUT_ODB)
