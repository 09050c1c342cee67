# ============================================================================
# post_pdn.tcl : slice placement and power grid gates
# ============================================================================

source $::env(FLOW_COMMON)/checks.tcl

checks_macros {R0 MX}
checks_supply_pins

# Standard cells are not placed yet and stand under a slice, so only the
# grid and the fixed instances (slices, taps) are held to it here.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        error "checks: supply net $net: $message"
    }
}
utl::info FLW 943 "Supply grids VDD, VSS reach the slices and taps."
