# ============================================================================
# post_place.tcl : scan stitching and placement gates
# ============================================================================

source $::env(FLOW_COMMON)/pins.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/checks.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
scan_stitch_chains dft_se [pins_matching dft_si*] [pins_matching dft_so*]

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------
# The detailed placer takes a partial blockage for a hard one, so the channel
# blockages become soft once global placement is done. The cells placed in
# the channels then stay there, and repair adds only buffers to them. The
# density goes, since DEF allows a soft or a partial blockage but not both.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100.0} {
        $blockage setSoft
        $blockage setMaxDensity 0.0
    }
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# Port buffers are new since the grid was built, so they are connected first.
global_connect
checks_supply_pins
checks_macros {R0 MY}
checks_sdc_names [list $::env(SLICE_SDC)]
checks_timing_setup $::env(REPORTS_DIR)/3_3_check_setup.rpt
