# ============================================================================
# checks.tcl : flow gates on constraints, macros and supplies
# ============================================================================

# Each check stops the flow with an error naming what it found.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The constraint files are read once more with every object query made
# strict, because OpenSTA only warns when a name matches nothing.
proc checks_sdc_names {sdc_files} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::checks_loose_$query
        proc ::$query {args} [format {
            if {[llength $args] != 1} {
                set found [::checks_loose_%1$s {*}$args]
                if {![llength $found] && "-quiet" ni $args} {
                    lappend ::checks_unmatched "%1$s $args"
                }
                return $found
            }
            set found {}
            foreach pattern [lindex $args 0] {
                if {[catch {::checks_loose_%1$s $pattern} matches] || ![llength $matches]} {
                    lappend ::checks_unmatched "%1$s $pattern"
                } else {
                    lappend found {*}$matches
                }
            }
            return $found
        } $query]
    }

    set ::checks_unmatched {}
    set failure ""
    foreach sdc $sdc_files {
        if {[catch {uplevel #0 [list source $sdc]} message]} {
            set failure "$sdc: $message"
            break
        }
    }

    foreach query $queries {
        rename ::$query {}
        rename ::checks_loose_$query ::$query
    }

    if {[llength $::checks_unmatched]} {
        error "checks: constraint queries match nothing: [join $::checks_unmatched {; }]"
    }
    if {$failure ne ""} {
        error "checks: constraints fail to read: $failure"
    }
    utl::info FLW 920 "Every constraint query matches."
}

proc checks_timing_setup {report_file} {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -no_input_delay -no_output_delay \
        -loops -generated_clocks > $report_file
    set channel [open $report_file]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        error "checks: check_setup reports problems (see $report_file):\n[string range $text 0 2000]"
    }
    utl::info FLW 921 "check_setup is clean."
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro is fixed, inside the core, on the manufacturing grid, in an
# allowed orientation, and clear of every other macro.
proc checks_macros {orientations} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {![llength $macros]} {
        error "checks: no macros"
    }

    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name is [$inst getOrient]"
        }
    }

    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }

    if {[llength $faults]} {
        error "checks: illegal macro placement: [join $faults {; }]"
    }
    utl::info FLW 922 "$count macros are placed legally."
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on a supply net.
proc checks_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "checks: [llength $open] supply pins are unconnected: [lrange $open 0 9]"
    }
    utl::info FLW 923 "Every supply pin is connected."
}

# Each supply net is one connected grid that reaches its pins and every
# instance on it.
proc checks_supply_grid {nets} {
    foreach net $nets {
        if {[catch {check_power_grid -net $net} message]} {
            error "checks: supply net $net: $message"
        }
    }
    utl::info FLW 924 "Supply grids [join $nets {, }] are connected."
}
