# ============================================================================
# post_floorplan.tcl : scan flop swap after the floorplan
# ============================================================================

source $::env(FLOW_COMMON)/scan.tcl

scan_swap_flops

# rst_n arrives 735 ps after the mean clock arrival (control inputs, section
# 11.2 of the specification) and synthesis puts it at the deepest gate of
# the AND trees of sta_idle and row_ready. It is moved to their last gate.
source $::env(FLOW_COMMON)/late_inputs.tcl
late_inputs_restructure {rst_n}
