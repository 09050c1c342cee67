# ============================================================================
# outline.tcl : engine die from slice outline and band nets
# ============================================================================

source $::env(ENGINE_FLOW)/band.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set slice_master [[ord::get_db] findMaster pct_slice]
if {$slice_master eq "NULL"} {
    error "outline: no pct_slice abstract is loaded"
}
set slice_width  [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# ============================================================================
# Band height
# ============================================================================
# Every east-west net in the band runs on M2, M4 or M6, because M7 is
# vertical and M8 and M9 carry supplies only. The band is sized so that the
# nets across its busiest cut take at most a share of the M4 and M6 tracks,
# leaving M2 and the rest for local wiring and pin access.
set crossings [band_crossings]
set band_nets 0
foreach {cut count} $crossings {
    set band_nets [expr {max($band_nets, $count)}]
}

set track_share $::env(ENGINE_BAND_TRACK_SHARE)
set tracks_per_um 0.0
foreach layer_name {M4 M6} {
    set pitch [expr {double([[$tech findLayer $layer_name] getPitch]) / $dbu}]
    set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set routing_height [expr {$band_nets / ($track_share * $tracks_per_um)}]

# The engine ports sit on the west edge within the band, on M4 and M6.
set pin_tracks $::env(ENGINE_PIN_TRACKS)
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr port_count
    }
}
set pins_per_um 0.0
foreach layer_name {M4 M6} {
    set pitch [expr {double([[$tech findLayer $layer_name] getPitch]) / $dbu}]
    set pins_per_um [expr {$pins_per_um + 1.0 / ($pin_tracks * $pitch)}]
}
set pin_height [expr {$port_count / $pins_per_um + 2 * $::env(MACRO_ROWS_HALO_Y)}]

set row_height 0.270
set site_width 0.054
set band_height [expr {ceil(max($routing_height, $pin_height) / $row_height) * $row_height}]

# ============================================================================
# Core and die
# ============================================================================
# Two rows of four slices, flush with the core edges, around the band.
set channel [expr {round($::env(ENGINE_CHANNEL) / $site_width) * $site_width}]
# Each slice may move east by up to one M5 track pitch to put its pins on
# the engine's tracks, so four pitches are added.
set core_width  [expr {4 * $slice_width + 3 * $channel + 0.192}]
set core_height [expr {2 * $slice_height + $band_height}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set margin $::env(ENGINE_CORE_MARGIN)
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" \
    [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 930 [format "Band cuts (column: nets): %s." $crossings]
utl::info FLW 931 [format "Band: %d nets over %.1f tracks/um at %.0f%% gives %.2f um, %d ports give %.2f um." \
    $band_nets $tracks_per_um [expr {100 * $track_share}] $routing_height $port_count $pin_height]
utl::info FLW 932 [format "Slice %.3f x %.3f um, channel %.3f um, band %.3f um, core %.3f x %.3f um." \
    $slice_width $slice_height $channel $band_height $core_width $core_height]
