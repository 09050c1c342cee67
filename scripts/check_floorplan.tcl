# ============================================================================
# check_floorplan.tcl : placed slice against floorplan and scan targets
# ============================================================================
#
# Usage: CHECK_DB=<placed .odb or .def> CHECK_SETUP=flow/pct_slice/setup.mk \
#        openroad -exit -no_init scripts/check_floorplan.tcl

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL  $text"
}
proc pass {text} {
    puts "pass  $text"
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set settings {}
set channel [open $::env(CHECK_SETUP)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
proc setting {name} {
    if {![dict exists $::settings $name]} {
        error "check_floorplan: $name is not set in $::env(CHECK_SETUP)"
    }
    return [dict get $::settings $name]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set database $::env(CHECK_DB)
if {[file extension $database] eq ".def"} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] {
        read_lef $lef
    }
    read_lef $lef_dir/fakeregfile_128x64.lef
    read_def $database
} else {
    read_db $database
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [setting SLICE_UTILIZATION]
if {$utilization > $target} {
    fault [format "utilization %.1f%% is over %s%%" $utilization $target]
} else {
    pass [format "utilization %.1f%% (target %s%%)" $utilization $target]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Upright along the north edge of the core, mirrored in pairs whose pin
# edges face one channel of the set width. With an odd count, one R0 macro
# stands alone at the east edge with a free channel on its pin side.
set channel_width [setting SLICE_CHANNEL]
set west_of {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fault "macro $name is $orient, not upright"
    }
    if {[$box yMax] != [$core yMax]} {
        fault [format "macro %s ends %.3f um below the core's north edge" $name \
            [um [expr {[$core yMax] - [$box yMax]}]]]
    }
    lappend west_of [list [$box xMax] [$box yMin] $name $orient]
}
set pairs 0
set singles 0
foreach inst $macros {
    if {[$inst getOrient] ne "R0"} {
        continue
    }
    set box [$inst getBBox]
    set partner ""
    set nearest ""
    foreach entry $west_of {
        lassign $entry x_max y_min name orient
        set gap [um [expr {[$box xMin] - $x_max}]]
        if {$orient eq "MY" && $y_min == [$box yMin] && abs($gap - $channel_width) < 0.001} {
            set partner $name
        }
        if {$name ne [$inst getName] && $gap > -0.001 && ($nearest eq "" || $gap < $nearest)} {
            set nearest $gap
        }
    }
    if {$partner ne ""} {
        incr pairs
    } elseif {[$box xMax] == [$core xMax] && ($nearest eq "" || $nearest >= $channel_width - 0.001)} {
        incr singles
    } else {
        fault "macro [$inst getName] has no mirrored partner across a $channel_width um channel"
    }
}
if {2 * $pairs + $singles != [llength $macros] || $singles != [llength $macros] % 2} {
    fault "[llength $macros] macros form only $pairs pin-facing pairs and $singles single banks"
} else {
    pass "[llength $macros] macros upright at the north edge in $pairs mirrored pairs and $singles single bank"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No standard cell lies within the row halo of a macro.
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} {
                fault "cell [$inst getName] lies in the keep-out of [$macro getName]"
            }
        }
    }
}
if {!$intruders} {
    pass "macro keep-outs are clear"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Signal ports lie on the south edge on the set layer, and the row port is
# centred on the edge.
set pin_layer [setting SLICE_PIN_LAYER]
set misplaced 0
set row_x {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fault "port $name is not placed"
        incr misplaced
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne $pin_layer || [$box yMin] != [$die yMin]} {
            fault [format "port %s is on %s at (%.3f, %.3f), not on the south edge on %s" \
                $name $layer [um [$box xMin]] [um [$box yMin]] $pin_layer]
            incr misplaced
        }
        if {[regexp {^row_} $name]} {
            lappend row_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
if {!$misplaced} {
    pass "every signal port is on the south edge on $pin_layer"
}
set row_middle [um [expr {([tcl::mathfunc::min {*}$row_x] + [tcl::mathfunc::max {*}$row_x]) / 2}]]
set die_middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
if {abs($row_middle - $die_middle) > 2.0} {
    fault [format "row port centred at %.2f um, the edge at %.2f um" $row_middle $die_middle]
} else {
    pass [format "row port centred at %.2f um on an edge centred at %.2f um" $row_middle $die_middle]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals and supplies stay at or below the top routing layer, and the
# supply pins are straps on that layer.
set top_layer [setting MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [$box getTechLayer]
            } elseif {[$box getTechVia] ne "NULL"} {
                set layer [[$box getTechVia] getTopLayer]
            } else {
                set layer [[$box getBlockVia] getTopLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $top_level} {
                fault "port [$bterm getName] is on a layer above $top_layer"
            }
            if {[$bterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] ne $top_layer} {
                fault "supply pin [$bterm getName] is on [[$box getTechLayer] getName], not $top_layer"
            }
        }
    }
}
if {$high} {
    fault "$high supply shapes lie above $top_layer"
} elseif {$top_layer ne "M6"} {
    fault "MAX_ROUTING_LAYER is $top_layer, not M6"
} else {
    pass "routing and supply pins end at $top_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each dft_si port leads through SDFH flops, QN to SI, with at most
# buffers and inverters between them, to the dft_so port of the same index.
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match dft_so* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

set flop_count 0
set plain 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr flop_count
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
        incr plain
    }
}
if {$plain} {
    fault "$plain flops are not scan flops"
}

set seen 0
set lengths {}
set chain_count 0
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {![regexp {^dft_si\[(\d+)\]$} $bterm -> index]} {
        continue
    }
    incr chain_count
    set net [[$block findBTerm $bterm] getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= $flop_count} {
        set loads [chain_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] == 1 && ![llength $ports]} {
            set inst [lindex $flops 0 1]
            incr length
            set net [[$inst findITerm QN] getNet]
        } elseif {![llength $flops] && [llength $ports] == 1} {
            set end [lindex $ports 0 1]
            break
        } else {
            fault "chain $index forks or ends after $length flops at net [$net getName]: $loads"
            break
        }
    }
    if {$end ne "dft_so\[$index\]"} {
        fault "chain from $bterm ends at '$end' after $length flops"
    }
    lappend lengths $length
    incr seen $length
}
if {$chain_count != 4} {
    fault "$chain_count scan chains, not 4"
}
if {$seen != $flop_count} {
    fault "chains hold $seen of $flop_count scan flops"
} elseif {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault "chain lengths [join $lengths {, }] are unbalanced"
} else {
    pass "$chain_count chains of [join $lengths {, }] flops hold every flop"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: clean"
