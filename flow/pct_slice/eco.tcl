# ============================================================================
# eco.tcl : slice engineering change on the routed database
# ============================================================================

# Hold misses of a few picoseconds that extraction shows after routing are
# repaired by threshold voltage swaps, which keep every wire.
set ::env(ECO_HOLD_MARGIN) 4
source $::env(FLOW_COMMON)/eco_swap.tcl
