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
# about every 2.7 um for each net, which keeps every cluster within about
# 1.3 um of a strap. Signal routing uses almost none of M7, and none of M8
# or M9.
#
# M7 and M9 straps come in pairs, VSS then VDD. The sign-off IR analysis
# draws each slice's current at the centres of its M6 pins, which all lie
# on the slice's centre column, and most of the drop it reads there lies in
# the slice's own 0.288 um pins between that column and the nearest straps.
# M7 repeats every 2.684 um (a 53rd of the slices' 142.224 um pitch) and M9
# every 5.47 um (a 26th), with offsets that put the middle of a pair on
# every slice's centre column; the check below stops the flow when a column
# lies more than 0.1 um from the middle of a pair. M8 repeats every 4.0 um,
# so that an M7 strap runs at most 2 um to an M8 strap of its net. M8 and
# M9 straps keep 1.0 um apart (rules M8.S.8 and M9.S.8 for edges of 1 um
# and more).
define_pdn_grid -name core -voltage_domains CORE -pins M9

set pair_layers {
    M7 0.544 0.448 2.684 0.846
    M9 1.6   1.0   5.47  1.502
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
foreach {layer width spacing pitch offset} [concat [lrange $pair_layers 0 4] {M8 1.0 1.0 4.0 2.0} [lrange $pair_layers 5 9]] {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Slice centre columns against the middles of the M7 and M9 pairs
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set columns 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pct_slice"} {
        continue
    }
    set box    [$inst getBBox]
    set column [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    foreach {layer width spacing pitch offset} $pair_layers {
        set middle [expr {$core_x0 + $offset + ($width + $spacing) / 2.0}]
        set steps  [expr {round(($column - $middle) / $pitch)}]
        set miss   [expr {$column - $middle - $steps * $pitch}]
        if {abs($miss) > 0.1} {
            error [format "pdn: %s centre column at %.3f um lies %.3f um from the middle of an %s pair" \
                       [$inst getName] $column $miss $layer]
        }
    }
    incr columns
}
if {$columns == 0} {
    error "pdn: no pct_slice placed before the grid"
}
puts "pdn: $columns slice centre columns within 0.1 um of the middles of the M7 and M9 pairs"

# Vias between M6 and M7 stand at 0.078 um in both directions (46 nm
# between cuts, rule V6.S 45 nm); the default arrays put them 34 nm apart.
# Vias between M8 and M9 get a wider cut pitch too (V8 in the GDS).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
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

add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
