# ============================================================================
# post_pdn.tcl : slice placement and power grid gates
# ============================================================================

source $::env(FLOW_COMMON)/checks.tcl

checks_macros {R0 MX}
checks_supply_pins

# Standard cells are not placed yet, so only the grid and the fixed
# instances (slices, taps) are held to it here.
checks_supply_grid {VDD VSS}
