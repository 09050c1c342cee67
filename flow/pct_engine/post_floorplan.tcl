# ============================================================================
# post_floorplan.tcl : scan flop swap after the floorplan
# ============================================================================

source $::env(FLOW_COMMON)/scan.tcl

scan_swap_flops
