# ============================================================================
# pre_route.tcl : routing layers and clock wires before global route
# ============================================================================

set_wire_rc -clock -layer M5
source $::env(FLOW_COMMON)/repair_limits.tcl
