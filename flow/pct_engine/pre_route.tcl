# ============================================================================
# pre_route.tcl : clock wire model before global route
# ============================================================================

# The platform models clock wires at 51 ohm/um, but the tree is routed on
# M5 and above, which has about 19.
set_wire_rc -clock -layer M5
