# ============================================================================
# count_buffers.tcl : hold and balance buffers of an engine database
# ============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(COUNT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(COUNT_SDC)

# Parasitics as in report_stage.tcl for the same stage
set routing ""
switch $::env(COUNT_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        source $::env(FASTROUTE_TCL)
        tee -variable routing -quiet {
            global_route -allow_congestion -verbose
        }
        estimate_parasitics -global_routing
    }
    default {
        error "count_buffers: unknown COUNT_PARASITICS $::env(COUNT_PARASITICS)"
    }
}

# ----------------------------------------------------------------------------
# Hold buffers by load
# ----------------------------------------------------------------------------
# The repair names its hold buffers hold<N>, inside the hierarchy of the
# net that it splits. Where one drives another, the kind is taken from the
# pins at the end of the string.
proc count_is_hold {inst} {
    return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc count_load_kinds {net} {
    set kinds {}
    if {$net eq "NULL"} {
        return $kinds
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend kinds port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[count_is_hold $inst]} {
            lappend kinds {*}[count_load_kinds [[$inst findITerm Y] getNet]]
        } elseif {[$master isBlock]} {
            lappend kinds [expr {[string match dft_si* $pin] ? "slice scan input" : "slice pin"}]
        } elseif {[string match SDFH* [$master getName]]} {
            lappend kinds [dict get {SI "scan input (SI)" D "data input (D)" SE "scan enable (SE)"} $pin]
        } else {
            lappend kinds logic
        }
    }
    return [lsort -unique $kinds]
}

set block [ord::get_db_block]
set kinds [dict create "scan input (SI)" 0 "data input (D)" 0 "scan enable (SE)" 0 \
    "slice scan input" 0 "slice pin" 0 port 0 logic 0 mixed 0]
set counts [dict create cells 0 hold 0 balance 0 root 0 behind 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"
        || [$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    dict incr counts cells
    if {[string match clkbuf_balance* $name]} {
        dict incr counts balance
    } elseif {[regexp {^clkbuf_(band|slice)_delay} $name]} {
        dict incr counts root
    } elseif {[count_is_hold $inst]} {
        dict incr counts hold
        set found [count_load_kinds [[$inst findITerm Y] getNet]]
        if {![llength $found]} {
            error "count_buffers: hold buffer $name drives no load"
        }
        dict incr kinds [expr {[llength $found] == 1 ? [lindex $found 0] : "mixed"}]
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                dict incr counts behind
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
lappend lines [list "database" [file tail $::env(COUNT_ODB)]]
lappend lines [list "cells" [dict get $counts cells]]
lappend lines [list "balance buffers" [dict get $counts balance]]
lappend lines [list "root delay buffers" [dict get $counts root]]
lappend lines [list "hold buffers" [dict get $counts hold]]
dict for {kind count} $kinds {
    lappend lines [list "  on $kind" $count]
}
lappend lines [list "SI pins behind hold buffers" [dict get $counts behind]]
foreach corner {slow fast} {
    lappend lines [list "setup WNS $corner (ps)" [format %.1f [sta::worst_slack -max -corner $corner]]]
    lappend lines [list "hold WNS $corner (ps)"  [format %.1f [sta::worst_slack -min -corner $corner]]]
}
if {$routing ne ""} {
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $routing -> overflow]} {
        error "count_buffers: no overflow total in the global route report"
    }
    lappend lines [list "global route overflow" $overflow]
}

set report [open $::env(COUNT_REPORT) w]
foreach line $lines {
    set text [format "%-28s %s" {*}$line]
    puts $text
    puts $report $text
}
close $report
