# ============================================================================
# repair_limits.tcl : fanout and slew limits for design repair
# ============================================================================

# Scan enable, test mode and the reset stages drive thousands of pins. With
# only the cells' own limits, the repair left one scan enable branch of 87
# loads at the engine, which routed to 0.334 ns against 0.320 (run E4). The
# repair therefore splits every net above 24 loads and aims below 0.290 ns.
set_max_fanout     24  [current_design]
set_max_transition 290 [current_design]
