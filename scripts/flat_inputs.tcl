# ============================================================================
# flat_inputs.tcl : netlist and estimated SPEF from a placed database
# ============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FLAT_ODB)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)

# Taps carry no Liberty view and would stay unlinked in the timer.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(FLAT_NETLIST)
