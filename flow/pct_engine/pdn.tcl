# ============================================================================
# pdn.tcl : engine grid to M9 over the slices
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 to M6 serve the band's own cells and stop at the slices. M7, M8 and M9
# run over the whole die, and the engine's supply pins are the M9 straps.
# A slice draws most of its current at the register files' supply taps, in
# clusters a few um wide under its north macro row, and its thin M6 pins
# carry that current sideways to the nearest M7 strap. M7 therefore repeats
# every 2.7 um for each net, which keeps every cluster within about 1.3 um
# of a strap. Signal routing uses almost none of M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 2.7  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.0

# Default via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules (V6 at 45 nm, V8 in the GDS), so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------
# The slices bring their supplies out as M6 straps. The core grid's M7
# straps cross them, and via stacks land on every crossing.

# The band's outer rails lie exactly one row halo from the slices. With the
# row halo here too, the M5 stripes stopped short of the top VDD rail, which
# was then fed along M1 and M2 alone and dropped 14.9 mV (run E2). With half
# the row halo the stripes cross both outer rails.
set grid_halo_y [expr {$::env(MACRO_ROWS_HALO_Y) / 2}]
define_pdn_grid -name slices -macro -cells pct_slice -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $grid_halo_y $::env(MACRO_ROWS_HALO_X) $grid_halo_y]

add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
