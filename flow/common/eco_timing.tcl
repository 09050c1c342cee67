# ============================================================================
# eco_timing.tcl : timing repair on a routed database
# ============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_IN_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc eco_slacks {label} {
    set setup [sta::worst_slack -max -corner slow]
    set hold  [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    utl::info FLW 960 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $label $setup $hold]
    return [list $setup $hold]
}

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
eco_extract
lassign [eco_slacks "before the change"] setup hold
set hold_margin $::env(ECO_HOLD_MARGIN)
if {$setup >= 0 && $hold >= $hold_margin} {
    utl::info FLW 961 "No repair needed."
    write_db $::env(ECO_OUT_ODB)
    return
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells that exist now stay where they are. Only new and resized cells are
# legalized, and only nets whose pins changed or moved are routed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The incremental router starts from the routed wires, which already fill
# most of the grid, so a small overflow in its guides is left to the
# detailed router.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0 -hold_margin $hold_margin -verbose

foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 962 "[dict size $touched] nets routed again after the change."
global_route -end_incremental -allow_congestion

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

eco_extract
eco_slacks "after the change"
write_db $::env(ECO_OUT_ODB)
