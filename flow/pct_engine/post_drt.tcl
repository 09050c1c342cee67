# ============================================================================
# post_drt.tcl : engine hold repair on the detailed routes
# ============================================================================

# Sourced by the detailed-route stage after its route (POST_DETAIL_ROUTE_TCL,
# set by flow/pct_engine.mk), so that the router can route the changed nets
# incrementally in the same session; a router started afresh on a routed
# database routed every net again.
#
# The flow's last hold repair runs on the global routes. After detailed
# routing, hold paths that end at the slices fell short of the slice budgets
# that the flow's views hold: on run E9's routes the final stage report read
# -32.6 ps at FF from dft_si[4] into u_slice0 and -927 ps of hold TNS at FF
# on the budget views, since the slices' clock came later than its global-
# route estimate (runs/E9.rst, section 3.3). Here the routes are extracted,
# the stage constraints give way to the engine SDC (the stage SDC carries
# the margins that the tree step keeps up to routing, clock.tcl), and the
# repairer adds delay buffers where a hold path is under the margin at
# either corner; they are placed, globally routed and routed like the
# antenna diodes before them. The database as routed is saved first.

# The routed database before the repair is kept as 5_2_route_drt.odb.
utl::info FLW 962 "Saving the routed database before the hold repair."

# The stage constraints' own margins are taken off before the engine SDC
# is read: the pin uncertainties and the second output delays.
unset_output_delay [all_outputs]
unset_clock_uncertainty -setup -hold [all_registers -clock_pins]
unset_clock_uncertainty -setup -hold [get_pins u_slice*/clk]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# The extractor drops the router's patch wires from the database it works
# on: run in this session (variant d of run E11), it left 32,850 violations
# for the sign-off routing check and 7 wires missing from the GDS. The
# routes are therefore written out and extracted in a session of their own
# (extract.tcl), and only the SPEF is read back here.
proc post_drt_extract {stem} {
    set odb $::env(RESULTS_DIR)/${stem}.odb
    set spef $::env(RESULTS_DIR)/${stem}.spef
    set log $::env(LOG_DIR)/${stem}_extract.log
    write_db $odb
    file delete -force $spef
    if {[catch {exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef \
                    $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 4 \
                    $::env(ENGINE_FLOW)/extract.tcl > $log 2>@1} message]} {
        error "post_drt: the extraction of $odb failed ($message), see $log"
    }
    if {![file exists $spef] || [file size $spef] == 0} {
        error "post_drt: the extraction of $odb wrote no SPEF, see $log"
    }
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc post_drt_summary {when} {
    set misses 0
    foreach corner {slow fast} {
        incr misses [llength [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                                  -group_path_count 100000 -endpoint_path_count 1]]
    }
    utl::info FLW 960 [format "%s: setup WNS %.1f ps (slow), hold WNS %.1f ps (slow), %.1f ps (fast), %d hold misses (endpoints over both corners)." \
        $when [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
        [sta::worst_slack -min -corner fast] $misses]
}

proc post_drt_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    return $names
}

# Signal nets with more than one pin and no wire
proc post_drt_unrouted {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

post_drt_extract 5_2_route_drt
set ::clock_tree_built 1
# The functional mode: shift differs only in its period, and every hold
# check of it is one of the functional mode's.
set ::env(SLICE_MODE)  func
set ::env(ENGINE_MODE) func
read_sdc $::env(ENGINE_SDC)
post_drt_summary "Before the hold repair on the routes"

set post_drt_before [post_drt_names]
repair_timing -hold -hold_margin $::env(POST_DRT_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
# The repairer leaves hold misses at output ports (port_hold.tcl).
source $::env(ENGINE_FLOW)/port_hold.tcl
port_hold_buffers $::env(POST_DRT_HOLD_MARGIN) 12 18 BUFx2_ASAP7_75t_R
set post_drt_masters [dict create]
set post_drt_added 0
dict for {name master} [post_drt_names] {
    if {![dict exists $post_drt_before $name]} {
        dict incr post_drt_masters $master
        incr post_drt_added
    }
}
set post_drt_removed 0
set post_drt_now [post_drt_names]
dict for {name master} $post_drt_before {
    if {![dict exists $post_drt_now $name]} {
        incr post_drt_removed
    }
}
utl::info FLW 961 "Hold repair on the routes: $post_drt_added cells added ($post_drt_masters), $post_drt_removed removed."

if {$post_drt_added > 0 || $post_drt_removed > 0} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::all_args
    set unrouted [post_drt_unrouted]
    if {$unrouted} {
        error "post_drt: $unrouted nets left unrouted after the incremental route"
    }
    post_drt_extract 5_2_route_hold
    post_drt_summary "After the hold repair on the routes"
}
