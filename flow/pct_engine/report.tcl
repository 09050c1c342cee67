# ============================================================================
# report.tcl : engine placed timing, cells and band load
# ============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)
set ::env(ENGINE_MODE) func
read_sdc $::env(ENGINE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set summary [open $reports/3_place_summary.rpt w]
proc report_line {label value} {
    upvar 1 summary summary
    puts $summary [format "%-32s %s" $label $value]
}

# ============================================================================
# Timing, mode func at SS
# ============================================================================
report_line "setup WNS (ps)" [format %.1f [sta::worst_slack -max]]
report_line "setup TNS (ps)" [format %.1f [sta::total_negative_slack -max]]
report_line "hold WNS, ideal clock (ps)" [format %.1f [sta::worst_slack -min]]

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 1 > $reports/3_place_worst_paths.rpt
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/3_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/3_place_electrical.rpt

# ============================================================================
# Cells
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set counts [dict create cells 0 flops 0 scan_flops 0 buffers 0 taps 0 slices 0 L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        dict incr counts slices
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[regexp {^(SDF|DFF)} $name]} { dict incr counts flops }
    if {[regexp {^SDF} $name]}       { dict incr counts scan_flops }
    if {[regexp {^(BUF|HB)} $name]}  { dict incr counts buffers }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
}

report_line "die (um)" [format "%.3f x %.3f" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
report_line "core (um)" [format "%.3f x %.3f" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
foreach key {slices cells flops scan_flops buffers taps} {
    report_line "top $key" [dict get $counts $key]
}
report_line "top cell area (um2)" [format %.1f $cell_area]
foreach vt {L R SL} {
    report_line "top cells $vt (%)" [format %.1f \
        [expr {100.0 * [dict get $counts $vt] / max(1, [dict get $counts cells])}]]
}

# ============================================================================
# Band load
# ============================================================================
# Signal nets that span each channel's centre line and the middle of the
# band, counted on the placed terminals, against the M4 and M6 tracks.
set band_y0 [expr {double([$core yMin]) / $dbu}]
set band_y1 [expr {double([$core yMax]) / $dbu}]
set cuts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set band_y1 [expr {min($band_y1, double([$box yMin]) / $dbu)}]
    } else {
        set band_y0 [expr {max($band_y0, double([$box yMax]) / $dbu)}]
    }
    lappend cuts [expr {double([$box xMax]) / $dbu}]
}
set cuts [lrange [lsort -real -unique $cuts] 0 end-1]
lappend cuts [expr {double([$core xMin] + [$core xMax]) / (2 * $dbu)}]

set crossing [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set xs {}
    foreach terminal [concat [$net getITerms] [$net getBTerms]] {
        set box [$terminal getBBox]
        lappend xs [expr {double([$box xMin] + [$box xMax]) / (2 * $dbu)}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set low  [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    foreach cut $cuts {
        if {$low < $cut && $cut < $high} {
            dict incr crossing $cut
        }
    }
}

set tracks 0
foreach layer_name {M4 M6} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set tracks [expr {$tracks + int(($band_y1 - $band_y0) * $dbu / [$layer getPitch])}]
}
report_line "band height (um)" [format %.3f [expr {$band_y1 - $band_y0}]]
report_line "band M4 and M6 tracks" $tracks
set worst 0
foreach cut [lsort -real $cuts] {
    set count [expr {[dict exists $crossing $cut] ? [dict get $crossing $cut] : 0}]
    set worst [expr {max($worst, $count)}]
    report_line [format "nets across x = %.1f um" $cut] $count
}
report_line "band track use (%)" [format %.1f [expr {100.0 * $worst / $tracks}]]

# ============================================================================
# Band units
# ============================================================================
# Centre of each unit's placed cells. A station is judged against the row
# port of its own slice, the repeater against the middle of the band.
source $::env(ENGINE_FLOW)/band.tcl

proc report_centre {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

foreach unit [concat $::env(ENGINE_WEST_UNITS) $::env(ENGINE_REPEATER_UNITS)] {
    lassign [report_centre [band_unit_insts $unit]] x y
    report_line "centre $unit (um)" [format "%.1f %.1f" $x $y]
}
for {set slice 0} {$slice < 8} {incr slice} {
    set station [format $::env(ENGINE_STATION_UNIT) $slice]
    lassign [report_centre [band_unit_insts $station]] x y
    set port [list]
    foreach iterm [[$block findInst u_slice$slice] getITerms] {
        if {[string match row_* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend port [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
        }
    }
    set port_x [expr {[tcl::mathop::+ {*}$port] / [llength $port]}]
    report_line "centre station $slice (um)" \
        [format "%.1f %.1f, %.1f from its row port" $x $y [expr {$x - $port_x}]]
}

# ============================================================================
# Congestion
# ============================================================================
# Global routing is run only to estimate overflow. The result is not saved.
tee -variable routing {
    global_route -allow_congestion -verbose \
        -congestion_report_file $reports/3_place_congestion.rpt
}
set overflow "not reported"
regexp -line {^Total\s.*\s(\d+)\s*$} $routing -> overflow
report_line "global route overflow" $overflow

close $summary
