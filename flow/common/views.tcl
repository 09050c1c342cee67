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
