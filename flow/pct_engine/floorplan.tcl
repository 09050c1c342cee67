# ============================================================================
# floorplan.tcl : engine slice rows and west edge ports
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ============================================================================
# Slices
# ============================================================================
# u_slice0 to u_slice3 form the upper row, west to east, in R0 with their
# ports facing south. u_slice4 to u_slice7 form the lower row in MX, so that
# their ports face north. Both rows sit flush with the core edges. The
# slices are locked, which also tells the macro placer to leave them.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
        lappend slices [list $index $inst]
    }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8 || [lindex $slices 0 0] != 0 || [lindex $slices end 0] != 7} {
    error "floorplan: expected u_slice0 to u_slice7, found [llength $slices] slices"
}

set slice_master [[lindex $slices 0 1] getMaster]
set slice_width  [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set site_width 0.054
set channel [expr {round($::env(ENGINE_CHANNEL) / $site_width) * $site_width}]
if {4 * $slice_width + 3 * $channel + 0.192 > $core_x1 - $core_x0 + 0.001 || $channel > 10.0} {
    error "floorplan: channels of [format %.3f $channel] um do not fit or exceed 10 um"
}

# The slice pins lie on the slice's own M5 tracks. Each slice is moved east
# by less than one track pitch so that they also lie on the engine's tracks:
# off the tracks, the router found no access point for one pin of every
# slice (DRT-0073 on cfg_bank[0]).
set track_layer [$tech findLayer M5]
lassign [[$block findTrackGrid $track_layer] getGridPatternX 0] track_origin track_count track_step
set pin_offset ""
foreach mterm [$slice_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {$pin_offset eq "" && [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} {
                set pin_offset [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
if {$pin_offset eq ""} {
    error "floorplan: the slice has no pin on M5"
}

foreach entry $slices {
    lassign $entry index inst
    set column [expr {$index % 4}]
    set x [expr {$core_x0 + $column * ($slice_width + $channel)}]
    set x_dbu [expr {round($x * $dbu)}]
    set shift [expr {(($track_origin - $x_dbu - $pin_offset) % $track_step + $track_step) % $track_step}]
    set x [expr {double($x_dbu + $shift) / $dbu}]
    if {$index < 4} {
        set y [expr {$core_y1 - $slice_height}]
        set orientation R0
    } else {
        set y $core_y0
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

set band_y0 [expr {$core_y0 + $slice_height}]
set band_y1 [expr {$core_y1 - $slice_height}]

# ============================================================================
# Ports
# ============================================================================
# Every port is on the west edge, on M4 and M6 in turn, as one block centred
# on the band: the result stream below the clock, the row stream above it and
# scan at both ends.
proc floorplan_pin_slots {layer_name y0 y1 tracks} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set pitch [expr {$tracks * $step}]
    set first [expr {int(ceil(($y0 * $dbu - $origin) / double($pitch)))}]
    set slots {}
    for {set y [expr {$origin + $first * $pitch}]} {$y <= $y1 * $dbu} {incr y $pitch} {
        lappend slots [list [expr {double($y) / $dbu}] $layer_name]
    }
    return $slots
}

proc floorplan_ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "floorplan: no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

set port_order [concat \
    [lreverse [floorplan_ports dft_so*]] \
    [floorplan_ports res_data*] res_valid res_ready \
    dft_se dft_tm rst_n clk in_ready in_valid \
    [floorplan_ports in_data*] \
    [floorplan_ports dft_si*]]

set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr port_count
    }
}
if {[llength $port_order] != $port_count} {
    error "floorplan: the port order holds [llength $port_order] of $port_count ports"
}

set row_y0 [expr {$band_y0 + $::env(MACRO_ROWS_HALO_Y)}]
set row_y1 [expr {$band_y1 - $::env(MACRO_ROWS_HALO_Y)}]
set pin_tracks $::env(ENGINE_PIN_TRACKS)
set slots [lsort -real -index 0 [concat \
    [floorplan_pin_slots M4 $row_y0 $row_y1 $pin_tracks] \
    [floorplan_pin_slots M6 $row_y0 $row_y1 $pin_tracks]]]
if {[llength $slots] < $port_count} {
    error "floorplan: the band holds [llength $slots] port slots for $port_count ports"
}
set first_slot [expr {([llength $slots] - $port_count) / 2}]

set die_x0 [expr {double([[$block getDieArea] xMin]) / $dbu}]
foreach name $port_order slot [lrange $slots $first_slot [expr {$first_slot + $port_count - 1}]] {
    lassign $slot y layer_name
    set layer  [$tech findLayer $layer_name]
    set width  [expr {double([$layer getWidth]) / $dbu}]
    set length [expr {4.0 * [$layer getPitch] / $dbu}]
    place_pin -pin_name $name -layer $layer_name \
        -location [list [expr {$die_x0 + $length / 2}] $y] -pin_size [list $length $width]
}

utl::info FLW 941 [format "Placed 8 slices, channel %.3f um, band %.3f um, %d ports on the west edge." \
    $channel [expr {$band_y1 - $band_y0}] $port_count]
