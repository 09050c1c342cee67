# ============================================================================
# report_place.tcl : placed timing, area and congestion summary
# ============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set summary [open $reports/3_place_summary.rpt w]
proc summary_line {label value} {
    upvar 1 summary summary
    puts $summary [format "%-28s %s" $label $value]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
summary_line "setup WNS (ps)" [format %.1f [sta::worst_slack -max]]
summary_line "setup TNS (ps)" [format %.1f [sta::total_negative_slack -max]]
summary_line "hold WNS, ideal clock (ps)" [format %.1f [sta::worst_slack -min]]

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 1 > $reports/3_place_worst_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/3_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/3_place_electrical.rpt

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 taps 0 macros 0 L 0 R 0 SL 0]
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(SDF|DFF)} $name]} { dict incr counts flops }
    if {[regexp {^ICG} $name]}       { dict incr counts clock_gates }
    if {[regexp {^(BUF|HB)} $name]}  { dict incr counts buffers }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
}

summary_line "core (um)" [format "%.3f x %.3f" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
summary_line "cells" [dict get $counts cells]
summary_line "flops" [dict get $counts flops]
summary_line "clock gates" [dict get $counts clock_gates]
summary_line "buffers" [dict get $counts buffers]
summary_line "taps" [dict get $counts taps]
summary_line "macros" [dict get $counts macros]
summary_line "cell area (um2)" [format %.1f $cell_area]
summary_line "macro area (um2)" [format %.1f $macro_area]
summary_line "utilization (%)" [format %.1f \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
foreach vt {L R SL} {
    summary_line "cells $vt (%)" [format %.1f \
        [expr {100.0 * [dict get $counts $vt] / max(1, [dict get $counts cells])}]]
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# Global routing is run only to estimate overflow. The result is not saved.
source $::env(FASTROUTE_TCL)
tee -variable routing -quiet {
    global_route -allow_congestion -verbose \
        -congestion_report_file $reports/3_place_congestion.rpt
}
set overflow "not reported"
regexp -line {^Total\s.*\s(\d+)\s*$} $routing -> overflow
summary_line "global route overflow" $overflow
set channel [open $reports/3_place_grt.log w]
puts $channel $routing
close $channel

close $summary
