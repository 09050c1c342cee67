# ============================================================================
# post_floorplan.tcl : scan flop swap and band regions
# ============================================================================

source $::env(FLOW_COMMON)/scan.tcl

scan_swap_flops

# The swap creates new instances, so the regions are made after it.
source $::env(ENGINE_FLOW)/regions.tcl
