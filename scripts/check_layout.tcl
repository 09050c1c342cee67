# ============================================================================
# check_layout.tcl : layout targets of one level's final database
# ============================================================================
#
# Usage: CHECK_DB=<.odb> CHECK_LEVEL=slice|engine \
#        openroad -exit -no_init scripts/check_layout.tcl

set faults 0
proc fail {name text} {
    incr ::faults
    puts "FAIL $name $text"
}
proc pass {name text} {
    puts "pass $name $text"
}

# A check that stops on an error is a failure, never a skip.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        fail $name "cannot run: [lindex [split $message \n] 0]"
    }
}

proc verdict {} {
    if {$::faults} {
        puts "check_layout: $::faults faults"
        exit 1
    }
    puts "check_layout: clean"
    exit 0
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The utilization band is the spread of 8% to 24% cell growth around the
# planned 10%, which the outline was sized to absorb.
set slvt_limit         28.0
set utilization_target 54.0
set utilization_low    53.0
set utilization_high   58.0
set channel_limit      10.0

set limits {
    slice  {top pct_slice  edge south signal M6 supply M6}
    engine {top pct_engine edge west  signal M7 supply M9}
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CHECK_DB CHECK_LEVEL} {
    if {![info exists ::env($name)]} {
        fail input "$name is not set"
        verdict
    }
}
set level $::env(CHECK_LEVEL)
if {![dict exists $limits $level]} {
    fail input "CHECK_LEVEL is $level, not slice or engine"
    verdict
}
set database $::env(CHECK_DB)
if {![file readable $database]} {
    fail input "$database is missing"
    verdict
}
if {[catch {read_db $database} message]} {
    fail input "$database does not read: $message"
    verdict
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set top [dict get $limits $level top]
if {[$block getName] ne $top} {
    fail input "$database holds [$block getName], not $top"
    verdict
}
puts "check_layout: $top from $database"

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
# Taps and spacers (fill and decap) are physical only. They carry no logic,
# and their number follows the free area, not the design.
set blocks {}
set cells {}
set taps {}
set spacers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocks $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr spacers
    } else {
        lappend cells $inst
    }
}

proc area {instances} {
    set total 0.0
    foreach inst $instances {
        set master [$inst getMaster]
        set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $total
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
check slvt_share {
    if {![llength $cells]} {
        error "no standard cells"
    }
    set slvt 0
    foreach inst $cells {
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    set share [expr {100.0 * $slvt / [llength $cells]}]
    set text [format "%.1f%% (%d of %d cells, %d taps and %d spacers not counted), limit %.0f%%" \
        $share $slvt [llength $cells] [llength $taps] $spacers $slvt_limit]
    if {$share > $slvt_limit} {
        fail slvt_share $text
    } else {
        pass slvt_share $text
    }
}

# ----------------------------------------------------------------------------
# Slice utilization
# ----------------------------------------------------------------------------
# Cells, taps and macros over the core, as the outline was planned.
if {$level eq "slice"} {
    check slice_utilization {
        set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
        set used [expr {[area $cells] + [area $taps] + [area $blocks]}]
        set utilization [expr {100.0 * $used / $core_area}]
        set text [format "%.1f%% (%.0f of %.0f um2), target %.0f%%, allowed %.0f%% to %.0f%%" \
            $utilization $used $core_area $utilization_target $utilization_low $utilization_high]
        if {$utilization < $utilization_low || $utilization > $utilization_high} {
            fail slice_utilization $text
        } else {
            pass slice_utilization $text
        }
    }
}

# ----------------------------------------------------------------------------
# Slices of the engine
# ----------------------------------------------------------------------------
if {$level eq "engine"} {
    set slices {}
    foreach inst $blocks {
        if {[regexp {^u_slice(\d)$} [$inst getName] -> index]} {
            dict set slices $index $inst
        }
    }
    set missing {}
    for {set index 0} {$index < 8} {incr index} {
        if {![dict exists $slices $index]} {
            lappend missing u_slice$index
        }
    }
    set rows [dict create upper {0 1 2 3} lower {4 5 6 7}]
}

# ----------------------------------------------------------------------------
# Channels between slices
# ----------------------------------------------------------------------------
# Each row is checked on its own. The band between the rows is not a
# channel. A channel is plain when no cell stands in it.
if {$level eq "engine"} {
    check channel_widths {
        if {[llength $missing]} {
            error "[join $missing {, }] not found"
        }
        set widths {}
        set faults_here {}
        set occupied 0
        dict for {row indices} $rows {
            set ordered [lsort -integer -index 0 [lmap index $indices {
                list [[[dict get $slices $index] getBBox] xMin] $index
            }]]
            foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
                set west_box [[dict get $slices [lindex $west 1]] getBBox]
                set east_box [[dict get $slices [lindex $east 1]] getBBox]
                set width [um [expr {[$east_box xMin] - [$west_box xMax]}]]
                lappend widths $width
                set pair "u_slice[lindex $west 1] to u_slice[lindex $east 1]"
                if {$width > $channel_limit || $width < 0} {
                    lappend faults_here [format "%s %.3f um" $pair $width]
                }
                set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
                set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
                foreach inst [concat $cells $taps] {
                    set box [$inst getBBox]
                    if {[$box xMin] < [$east_box xMin] && [$box xMax] > [$west_box xMax] &&
                        [$box yMin] < $y1 && [$box yMax] > $y0} {
                        incr occupied
                        if {$occupied <= 3} {
                            lappend faults_here "[$inst getName] stands in the channel $pair"
                        }
                    }
                }
            }
        }
        set text [format "%d channels %.3f to %.3f um, limit %.0f um, %d cells in them" \
            [llength $widths] [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] \
            $channel_limit $occupied]
        if {[llength $faults_here]} {
            fail channel_widths "$text: [join $faults_here {, }]"
        } else {
            pass channel_widths $text
        }
    }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
check pin_sides {
    set edge [dict get $limits $level edge]
    set ports 0
    set astray {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr ports
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend astray "[$bterm getName] unplaced"
            continue
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                switch $edge {
                    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
                    west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                }
                if {!$on_edge} {
                    lappend astray [format "%s at (%.3f, %.3f)" [$bterm getName] \
                        [um [$box xMin]] [um [$box yMin]]]
                }
            }
        }
    }
    if {!$ports} {
        error "no signal ports"
    }
    if {[llength $astray]} {
        fail pin_sides "[llength $astray] of $ports signal pins off the $edge edge: [join [lrange $astray 0 4] {, }]"
    } else {
        pass pin_sides "$ports signal pins on the $edge edge"
    }
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
# Slice banks stand in pairs, west bank MY and east bank R0, so that their
# pin edges face each other. With an odd count the easternmost bank stands
# alone in R0 at the east edge of the core.
if {$level eq "slice"} {
    check macro_orientation {
        if {[llength $blocks] < 2} {
            error "[llength $blocks] macros do not form pairs"
        }
        set ordered [lmap entry [lsort -integer -index 0 [lmap inst $blocks {
            list [[$inst getBBox] xMin] $inst
        }]] {lindex $entry 1}]
        set wrong {}
        if {[llength $ordered] % 2} {
            set single [lindex $ordered end]
            set ordered [lrange $ordered 0 end-1]
            set core_box [[ord::get_db_block] getCoreArea]
            if {[$single getOrient] ne "R0"} {
                lappend wrong "single bank [$single getName] [$single getOrient], not R0"
            }
            if {[$core_box xMax] - [[$single getBBox] xMax] > 200} {
                lappend wrong "single bank [$single getName] is not at the east edge"
            }
        }
        foreach {west east} $ordered {
            if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
                lappend wrong "[$west getName] [$west getOrient] and [$east getName] [$east getOrient]"
            } elseif {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
                lappend wrong "[$west getName] and [$east getName] at different heights"
            }
        }
        if {[llength $wrong]} {
            fail macro_orientation "pairs not MY west, R0 east: [join $wrong {, }]"
        } else {
            pass macro_orientation "[expr {[llength $ordered] / 2}] pairs of banks, MY west and R0 east, [expr {[llength $blocks] % 2}] single bank R0 at the east edge"
        }
    }
}

# Upper row R0 and lower row MX, each row west to east in index order.
if {$level eq "engine"} {
    check macro_orientation {
        if {[llength $missing]} {
            error "[join $missing {, }] not found"
        }
        set wrong {}
        dict for {row indices} $rows {
            set expected [expr {$row eq "upper" ? "R0" : "MX"}]
            set previous ""
            foreach index $indices {
                set inst [dict get $slices $index]
                if {[$inst getOrient] ne $expected} {
                    lappend wrong "u_slice$index [$inst getOrient], not $expected"
                }
                if {$previous ne "" && [[$inst getBBox] xMin] <= [[$previous getBBox] xMin]} {
                    lappend wrong "u_slice$index is not east of [$previous getName]"
                }
                if {$previous ne "" && [[$inst getBBox] yMin] != [[$previous getBBox] yMin]} {
                    lappend wrong "u_slice$index is not level with [$previous getName]"
                }
                set previous $inst
            }
        }
        if {[[[dict get $slices 4] getBBox] yMax] > [[[dict get $slices 0] getBBox] yMin]} {
            lappend wrong "the lower row is not below the upper row"
        }
        if {[llength $wrong]} {
            fail macro_orientation [join $wrong {, }]
        } else {
            pass macro_orientation "u_slice0 to u_slice3 R0 above, u_slice4 to u_slice7 MX below"
        }
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Routed wires are read with the wire decoder. A via counts at its top
# layer. Special wires on a signal net count as signal wires.
proc routing_level {layer} {
    if {[$layer getRoutingLevel]} {
        return [$layer getRoutingLevel]
    }
    return [[$layer getUpperLayer] getRoutingLevel]
}

proc swire_layers {net} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend found [$box getTechLayer]
            } elseif {[$box getTechVia] ne "NULL"} {
                lappend found [[$box getTechVia] getTopLayer]
            } else {
                lappend found [[$box getBlockVia] getTopLayer]
            }
        }
    }
    return $found
}

proc wire_layers {wire} {
    set found {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend found [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            lappend found [[$decoder getVia] getTopLayer]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_RECT]} {
            lappend found [$decoder getLayer]
        }
    }
    return $found
}

# Shapes above the limit, counted by layer name.
proc above {layers limit} {
    set counts {}
    foreach layer $layers {
        if {[routing_level $layer] > $limit} {
            dict incr counts [$layer getName]
        }
    }
    return $counts
}

proc describe {counts} {
    return [join [lmap {layer count} $counts {format "%d on %s" $count $layer}] {, }]
}

set signal_top [dict get $limits $level signal]
set supply_top [dict get $limits $level supply]
set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
set supply_level [[$tech findLayer $supply_top] getRoutingLevel]

check signal_layers {
    set high {}
    set routed 0
    set needed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set layers [swire_layers $net]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr routed
            lappend layers {*}[wire_layers $wire]
        }
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            incr needed
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend layers [$box getTechLayer]
                }
            }
        }
        foreach layer [dict keys [above $layers $signal_level]] {
            dict incr high $layer
        }
    }
    if {[dict size $high]} {
        fail signal_layers "signal nets above $signal_top: [describe $high]"
    } elseif {!$routed} {
        fail signal_layers "no routed signal wires in $needed nets, so their layers are unknown"
    } elseif {$routed < $needed} {
        fail signal_layers "only $routed of $needed signal nets are routed, all at or below $signal_top"
    } else {
        pass signal_layers "$routed signal nets routed at or below $signal_top"
    }
}

check supply_layers {
    set high {}
    set nets 0
    set shapes 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        incr nets
        set layers [swire_layers $net]
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend layers [$box getTechLayer]
                }
            }
        }
        incr shapes [llength $layers]
        dict for {layer count} [above $layers $supply_level] {
            dict incr high $layer $count
        }
    }
    if {!$shapes} {
        error "no supply shapes in $nets supply nets"
    }
    if {[dict size $high]} {
        fail supply_layers "supply shapes above $supply_top: [describe $high]"
    } else {
        pass supply_layers "$shapes shapes of $nets supply nets at or below $supply_top"
    }
}

verdict
