# ============================================================================
# post_pdn.tcl : macro and power grid gates
# ============================================================================

source $::env(FLOW_COMMON)/checks.tcl

checks_macros {R0 MY}
checks_supply_pins

# Standard cells are not placed yet, so only the grid and the fixed
# instances (macros, taps) are held to it here.
checks_supply_grid {VDD VSS}
