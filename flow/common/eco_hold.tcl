# ============================================================================
# eco_hold.tcl : hold buffers on a routed database, then a routing ECO
# ============================================================================

# Hold misses that threshold voltage swaps leave after routing get delay
# buffers in front of their endpoints. Only the nets of those endpoints are
# routed again; every other wire stays.
#
# ECO_IN_ODB      routed database, swaps applied
# ECO_OUT_ODB     database written
# ECO_SDC         constraints, timed in func (the mode whose hold checks
#                 hold every hold check of shift)
# ECO_HOLD_MARGIN target hold slack (ps) at every corner
# ECO_HOLD_CELL   delay buffer
# ECO_HOLD_STEP   delay that one buffer is counted for at the fast corner (ps)
# ECO_SETUP_STEP  delay that one buffer is counted for at the slow corner (ps)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_IN_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(SLICE_MODE)  func
set ::env(ENGINE_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# One set of extraction rules, read back for each corner by name, as in
# eco_swap.tcl.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_hold_extracted.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set margin     $::env(ECO_HOLD_MARGIN)
set hold_step  $::env(ECO_HOLD_STEP)
set setup_step $::env(ECO_SETUP_STEP)
set cell       $::env(ECO_HOLD_CELL)
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]

proc hold_wns {} {
    return [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
}
utl::info FLW 980 [format "Before the hold ECO: setup WNS %.1f ps, hold WNS %.1f ps." \
    [sta::worst_slack -max] [hold_wns]]

# ----------------------------------------------------------------------------
# Endpoints and buffers
# ----------------------------------------------------------------------------
# Each endpoint under the margin gets enough buffers for the margin, counted
# at ECO_HOLD_STEP each, if its setup slack at the slow corner keeps
# ECO_SETUP_STEP a buffer and 10 ps besides. An endpoint that can't take
# them is listed and left.
set plan {}
foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        set pin   [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $plan $pin] || $slack < [dict get $plan $pin]} {
            dict set plan $pin $slack
        }
    }
}
# The buffers of each endpoint, decided before any change.
set edits {}
set left {}
dict for {pin slack} $plan {
    set count [expr {int(ceil(($margin - $slack) / double($hold_step)))}]
    set setup [get_property [get_pins $pin] slack_max]
    if {![string is double -strict $setup] || $setup < $count * $setup_step + 10} {
        lappend left [format "%s (hold %.1f ps, setup %s ps)" $pin $slack $setup]
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    if {$inst eq "NULL" || $inst eq ""} {
        lappend left "$pin (no instance)"
        continue
    }
    lappend edits [list $pin $slack $setup $count {*}[$inst getLocation]]
}
foreach entry $left {
    utl::warn FLW 982 "Left without hold buffers: $entry"
}

# ----------------------------------------------------------------------------
# Buffers, placement and routing of the changed nets
# ----------------------------------------------------------------------------
set inserted 0
if {[llength $edits]} {
    # The filler and decap cells (FILL_CELLS) cover every free site; they
    # are taken out here and placed again after routing.
    set fillers 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
            odb::dbInst_destroy $inst
            incr fillers
        }
    }
    utl::info FLW 985 "Removed $fillers filler and decap cells."
    # Every instance but the new buffers is locked while they are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    foreach edit $edits {
        lassign $edit pin slack setup count x y
        for {set step 0} {$step < $count} {incr step} {
            set net [get_nets -of_objects [get_pins $pin]]
            insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
            incr inserted
        }
        utl::info FLW 981 [format "%s: hold %.1f ps, setup %.1f ps, %d buffers." $pin $slack $setup $count]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst [$block getInsts] {
        if {![string match eco_hold_* [$inst getName]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    global_route -end_incremental
    # The routing layers are those that FASTROUTE_TCL set.
    detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_hold_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    # Timing on the new routes
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
utl::info FLW 983 "$inserted hold buffers in front of [llength $edits] endpoints, [llength $left] endpoints left."
utl::info FLW 984 [format "After the hold ECO: setup WNS %.1f ps, hold WNS %.1f ps." \
    [sta::worst_slack -max] [hold_wns]]
write_db $::env(ECO_OUT_ODB)
