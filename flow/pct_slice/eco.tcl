# ============================================================================
# eco.tcl : slice engineering change steps
# ============================================================================

# The slice has no change order yet. A change is applied here to the routed
# database, keeping the frozen scripts as they are.
