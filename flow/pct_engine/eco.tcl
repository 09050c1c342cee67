# ============================================================================
# eco.tcl : engine engineering change steps
# ============================================================================

# The engine has no change order yet. A change is applied here to the routed
# database, keeping the frozen scripts as they are.
