# ============================================================================
# views.tcl : abstract LEF, one corner's Liberty and mode SDC
# ============================================================================

# The session loads exactly one corner (LIB_FILES), so the timing model
# carries that corner's clock-to-output only.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed block is timed with its extracted parasitics and its built
# tree, so that the model's arcs hold the internal clock latency. A block
# with its tree but not yet routed gives trial views for the engine flow.
# A placed block, which serves only the early checks, keeps an ideal clock.
# An SDC to hand off is read after the SPEF, as sign-off reads it, so that
# each budget's reference pin is the register nearest the extracted mean.
if {[info exists ::env(VIEW_SDC_OUT)]} {
    set ::clock_tree_built 1
    read_spef $::env(VIEW_SPEF)
    read_sdc $::env(SDC_FILE)
} elseif {[info exists ::env(VIEW_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_spef $::env(VIEW_SPEF)
} elseif {[info exists ::env(VIEW_TREE)]} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    estimate_parasitics -placement
} else {
    read_sdc $::env(SDC_FILE)
    estimate_parasitics -placement
}

# Mode constraints
if {[info exists ::env(VIEW_SDC_OUT)]} {
    write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}

# Mean clock latency at the block's registers, from the clock port, the
# reference from which the block's port budgets count (the slice SDC's
# at_mean_arrival). It goes beside the Liberty view as NAME.mean, in ps,
# so that a top can hold its paths into the block to those budgets. An
# ideal clock has a mean of zero, as in the SDC.
if {[info exists ::env(VIEW_LIB)]} {
    set mean_ps 0.0
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
        if {[dict size $clock_means] != 1} {
            error "views: [dict size $clock_means] corners of mean clock arrival, expected 1"
        }
        set mean_ps [expr {[lindex [dict values $clock_means] 0] * 1e12}]
    }
    set mean_file [file rootname $::env(VIEW_LIB)].mean
    set stream [open $mean_file w]
    puts $stream "# Mean clock arrival at the registers of $::env(DESIGN_NAME), corner $::env(CORNER), in ps from the clk pin."
    puts $stream "# Written by flow/common/views.tcl with the Liberty view beside it."
    puts $stream [format %.2f $mean_ps]
    close $stream
}

# Timing model
if {[info exists ::env(VIEW_LIB)]} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) \
        -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
}

# Abstract
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
