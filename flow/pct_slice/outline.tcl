# ============================================================================
# outline.tcl : slice outline from the synthesized cell area
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area of the scan netlist
# ----------------------------------------------------------------------------
proc outline_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set cell_area   0.0
set macro_area  0.0
set macro_width 0.0
set macro_count 0
set flop_count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area  [expr {$macro_area + [outline_area $master]}]
        set macro_width [expr {double([$master getWidth]) / $dbu}]
        incr macro_count
        continue
    }
    set cell_area [expr {$cell_area + [outline_area $master]}]

    # Scan flops are swapped in after the floorplan, so their area is added here.
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set cell_area [expr {$cell_area + [outline_area $scan_master] - [outline_area $master]}]
        incr flop_count
    }
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# The core is fixed (doc/spec.rst, section 10.1). The netlist's area only
# gives the expected utilization, for the log.
set core_width  $::env(SLICE_CORE_WIDTH)
set core_height $::env(SLICE_CORE_HEIGHT)
set growth      [expr {$::env(SLICE_GROWTH) / 100.0}]
set expected    [expr {($macro_area + $cell_area * (1.0 + $growth)) / ($core_width * $core_height)}]

# Each pair, and a single bank, has one channel. The macro row leaves one
# strip of rows between its halves, and a strip narrower than 14 um gets no
# well tap.
set channel   $::env(SLICE_CHANNEL)
set macro_row [expr {$macro_count * $macro_width + (($macro_count + 1) / 2) * $channel}]
if {$core_width < $macro_row + 14.04} {
    error [format "outline: core width %.3f um leaves under 14.04 um beside the %.2f um macro row" \
        $core_width $macro_row]
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
set margin $::env(SLICE_CORE_MARGIN)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 910 [format "Scan netlist: %.1f um2 of cells (%d flops), %d macros of %.1f um2." \
    $cell_area $flop_count $macro_count $macro_area]
utl::info FLW 911 [format "Core %.3f x %.3f um, %.1f%% expected after %.0f%% growth." \
    $core_width $core_height [expr {100 * $expected}] [expr {100 * $growth}]]
