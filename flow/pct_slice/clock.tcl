# ============================================================================
# clock.tcl : slice timing repair after the clock tree
# ============================================================================

# Port budgets count from the mean clock arrival, which only exists once the
# tree is built. The constraints are therefore read again here, ahead of the
# repair that the tree step was told to skip.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
