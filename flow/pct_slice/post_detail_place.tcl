# ============================================================================
# post_detail_place.tcl : supply gates on the legal placement
# ============================================================================

source $::env(FLOW_COMMON)/checks.tcl

# Repair buffers are new since global placement, so they are connected first.
global_connect
checks_supply_pins
checks_supply_grid {VDD VSS}
