# ============================================================================
# pins.tcl : port placement along one die edge
# ============================================================================

# Ports matching a pattern, lowest bit first.
proc pins_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names $name
        }
    }
    if {![llength $names]} {
        error "pins_matching: no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# Place ports in order from x_start (um) eastwards along the south or north
# edge, one every pitch (um), centred on the layer's routing tracks. Returns
# the x after the last port.
proc pins_place_row {names edge x_start pitch layer_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "pins_place_row: no layer $layer_name"
    }
    if {[$layer getDirection] ne "VERTICAL"} {
        error "pins_place_row: $layer_name does not run across the $edge edge"
    }
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step

    set width  [expr {double([$layer getWidth]) / $dbu}]
    set length [expr {4.0 * $step / $dbu}]
    if {$edge eq "south"} {
        set y [expr {double([$die yMin]) / $dbu + $length / 2}]
    } elseif {$edge eq "north"} {
        set y [expr {double([$die yMax]) / $dbu - $length / 2}]
    } else {
        error "pins_place_row: edge must be south or north"
    }

    set x $x_start
    foreach name $names {
        set track [expr {round(($x * $dbu - $origin) / double($step))}]
        set x_track [expr {($origin + $track * $step) / double($dbu)}]
        place_pin -pin_name $name -layer $layer_name \
            -location [list $x_track $y] -pin_size [list $width $length]
        set x [expr {$x + $pitch}]
    }
    return $x
}

# Width (um) that a row of ports takes.
proc pins_row_width {names pitch} {
    return [expr {[llength $names] * $pitch}]
}
