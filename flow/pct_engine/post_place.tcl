# ============================================================================
# post_place.tcl : top scan chains and placement gates
# ============================================================================

source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/checks.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 3 hold the top's own flops. The others pass straight through
# the slices and are wired in the RTL.
set chain_inputs  {}
set chain_outputs {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend chain_inputs  "dft_si\[$chain\]"
    lappend chain_outputs "dft_so\[$chain\]"
}
scan_stitch_chains dft_se $chain_inputs $chain_outputs

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# Port buffers are new since the grid was built, so they are connected first.
global_connect
checks_supply_pins
checks_macros {R0 MX}
checks_sdc_names [list $::env(ENGINE_SDC)]
checks_timing_setup $::env(REPORTS_DIR)/3_3_check_setup.rpt
