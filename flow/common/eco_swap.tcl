# ============================================================================
# eco_swap.tcl : threshold voltage swaps for setup and hold, routed data
# ============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_IN_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# The functional mode: shift differs only in its period, and every hold
# check of it is one of the functional mode's.
set ::env(SLICE_MODE)  func
set ::env(ENGINE_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# One set of extraction rules serves both corners. Read back for each
# corner by name, the parasitics give the sign-off command's slack; taken
# straight from the extractor, the fast corner timed 19 ps short.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_extracted.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# A cell on a short path is swapped from LVT to the RVT cell of the same
# footprint, which is slower and needs no new routing. A swap that makes the
# setup slack negative is taken back.
set margin $::env(ECO_HOLD_MARGIN)
# A time limit in seconds (0: none). Each swap retimes the design, which
# at the engine's size takes long enough for the loops to run for hours;
# swaps found until the limit stand, and the log says where it stopped.
set time_limit [expr {[info exists ::env(ECO_TIME_LIMIT)] ? $::env(ECO_TIME_LIMIT) : 0}]
set start_time [clock seconds]
set out_of_time 0
proc eco_out_of_time {} {
    upvar #0 time_limit limit start_time start out_of_time out
    if {!$out && $limit > 0 && [clock seconds] - $start >= $limit} {
        utl::warn FLW 974 "ECO time limit of $limit s reached; the swaps found so far stand."
        set out 1
    }
    return $out
}
set db [ord::get_db]
set tried [dict create]
set swapped {}

proc eco_hold_slack {} {
    return [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
}

utl::info FLW 970 [format "Before the change: setup WNS %.1f ps, hold WNS %.1f ps." \
    [sta::worst_slack -max -corner slow] [eco_hold_slack]]

# Cells of the clock tree are left alone, since a swap there moves the
# clock of every register below them.
proc eco_drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]
}

# Path objects do not outlive the next timing query, so each round first
# turns its paths into lists of instance names, nearest the endpoint first.
proc eco_short_paths {corner margin {delay min}} {
    set found {}
    foreach end [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
                     -group_path_count 200 -endpoint_path_count 1] {
        set names {}
        foreach pin [lreverse [[$end path] pins]] {
            if {![$pin is_top_level_port]} {
                lappend names [[sta::sta_to_db_inst [$pin instance]] getName]
            }
        }
        lappend found $names
    }
    return $found
}

# Setup first: an RVT cell on a failing path becomes LVT where hold allows.
for {set round 0} {$round < 40 && ![eco_out_of_time]} {incr round} {
    set paths [eco_short_paths slow 0 max]
    if {![llength $paths]} {
        break
    }
    set changed 0
    foreach names $paths {
        if {[eco_out_of_time]} {
            break
        }
        foreach name $names {
            set inst [[ord::get_db_block] findInst $name]
            set master [[$inst getMaster] getName]
            if {[eco_drives_clock $inst] || [dict exists $tried $name]
                || ![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
                continue
            }
            set faster_master [$db findMaster $faster]
            if {$faster_master eq "NULL"} {
                continue
            }
            dict set tried $name 1
            set setup_before [sta::total_negative_slack -max -corner slow]
            set hold_before [eco_hold_slack]
            $inst swapMaster $faster_master
            if {[sta::total_negative_slack -max -corner slow] <= $setup_before
                || [eco_hold_slack] < min($margin, $hold_before)} {
                $inst swapMaster [$db findMaster $master]
                continue
            }
            lappend swapped [list $name $master $faster]
            set changed 1
            break
        }
    }
    if {!$changed} {
        break
    }
}
set tried [dict create]

# Hold: an LVT cell on a short path becomes RVT where setup allows.
for {set round 0} {$round < 40 && ![eco_out_of_time]} {incr round} {
    set paths [concat [eco_short_paths fast $margin] [eco_short_paths slow $margin]]
    if {![llength $paths]} {
        break
    }
    set changed 0
    foreach names $paths {
        if {[eco_out_of_time]} {
            break
        }
        foreach name $names {
            set inst [[ord::get_db_block] findInst $name]
            set master [[$inst getMaster] getName]
            if {[eco_drives_clock $inst]} {
                continue
            }
            if {[dict exists $tried $name] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
                continue
            }
            set slower_master [$db findMaster $slower]
            if {$slower_master eq "NULL"} {
                continue
            }
            dict set tried $name 1
            set setup_before [sta::worst_slack -max -corner slow]
            $inst swapMaster $slower_master
            if {[sta::worst_slack -max -corner slow] < min(0.0, $setup_before)} {
                $inst swapMaster [$db findMaster $master]
                continue
            }
            lappend swapped [list $name $master $slower]
            set changed 1
            break
        }
    }
    if {!$changed} {
        break
    }
}

# Late capture clocks: a register that still misses setup behind one of the
# clock delay buffers of clock.tcl (clkskew_*) gets that buffer as RVT,
# which clocks it a few picoseconds later, where hold allows.
foreach names [eco_short_paths slow 0 max] {
    set endpoint [[ord::get_db_block] findInst [lindex $names 0]]
    set clock_iterm [$endpoint findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$clock_iterm getNet] getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getIoType] ne "OUTPUT" || ![string match clkskew_* [$inst getName]]
            || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
            continue
        }
        set setup_before [sta::worst_slack -max -corner slow]
        set hold_before [eco_hold_slack]
        $inst swapMaster [$db findMaster $slower]
        if {[sta::worst_slack -max -corner slow] <= $setup_before
            || [eco_hold_slack] < min($margin, $hold_before)} {
            $inst swapMaster [$db findMaster $master]
            continue
        }
        lappend swapped [list [$inst getName] $master $slower]
    }
}

# Extraction drops the router's patches from the database, so this session
# writes only the list of swaps. eco_apply.tcl applies it to the routed
# database in a session of its own.
set list [open $::env(ECO_SWAPS) w]
foreach entry $swapped {
    utl::info FLW 971 "Swapped $entry"
    puts $list $entry
}
close $list
utl::info FLW 972 [format "After %d swaps: setup WNS %.1f ps, hold WNS %.1f ps." [llength $swapped] \
    [sta::worst_slack -max -corner slow] [eco_hold_slack]]
