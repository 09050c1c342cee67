# ============================================================================
# report_stage.tcl : two-corner timing and area summary of a stage
# ============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

# Parasitics by stage: placement estimate, global routes, or extraction.
set stage $::env(REPORT_STAGE)
set reports $::env(REPORTS_DIR)
set routing ""
switch $::env(REPORT_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        source $::env(FASTROUTE_TCL)
        tee -variable routing -quiet {
            global_route -allow_congestion -verbose \
                -congestion_report_file $reports/${stage}_congestion.rpt
        }
        estimate_parasitics -global_routing
    }
    spef {
        # One set of extraction rules serves both corners; read once
        # without a corner, the fast corner's hold read about 6 ps off.
        read_spef -corner slow $::env(REPORT_SPEF)
        read_spef -corner fast $::env(REPORT_SPEF)
    }
    default {
        error "report_stage: unknown REPORT_PARASITICS $::env(REPORT_PARASITICS)"
    }
}

set summary [open $reports/${stage}_summary.rpt w]
proc summary_line {label value} {
    upvar 1 summary summary
    puts $summary [format "%-30s %s" $label $value]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
    summary_line "setup WNS $corner (ps)" [format %.1f [sta::worst_slack -max -corner $corner]]
    summary_line "hold WNS $corner (ps)"  [format %.1f [sta::worst_slack -min -corner $corner]]
}
summary_line "setup TNS slow (ps)" [format %.1f [sta::total_negative_slack -max -corner slow]]
summary_line "hold TNS fast (ps)"  [format %.1f [sta::total_negative_slack -min -corner fast]]

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 1 > $reports/${stage}_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $reports/${stage}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_electrical.rpt
report_clock_skew -corner slow > $reports/${stage}_clock_skew.rpt

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set counts [dict create cells 0 flops 0 buffers 0 L 0 R 0 SL 0]
set cell_area  0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        set fixed_area [expr {$fixed_area + $area}]
        continue
    }
    if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(SDF|DFF)} $name]} { dict incr counts flops }
    if {[regexp {^(BUF|HB)} $name]}  { dict incr counts buffers }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
}

summary_line "cells" [dict get $counts cells]
summary_line "flops" [dict get $counts flops]
summary_line "buffers" [dict get $counts buffers]
summary_line "cell area (um2)" [format %.1f $cell_area]
summary_line "utilization (%)" [format %.1f [expr {100 * ($cell_area + $fixed_area) / $core_area}]]
foreach vt {L R SL} {
    summary_line "cells $vt (%)" [format %.1f \
        [expr {100.0 * [dict get $counts $vt] / max(1, [dict get $counts cells])}]]
}

if {$routing ne ""} {
    set overflow "not reported"
    regexp -line {^Total\s.*\s(\d+)\s*$} $routing -> overflow
    summary_line "global route overflow" $overflow
}
close $summary
