# ============================================================================
# eco.tcl : engine engineering change on the routed database
# ============================================================================

# The last setup and hold misses after routing are repaired by threshold
# voltage swaps, which keep every wire.
set ::env(ECO_HOLD_MARGIN) 4
source $::env(FLOW_COMMON)/eco_swap.tcl
