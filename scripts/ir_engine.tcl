# ============================================================================
# ir_engine.tcl : engine static IR drop, slice power on its pins
# ============================================================================
#
# Usage: IR_ENGINE_ODB=<.odb> IR_SLICE_POWER_FILE=<report.json> \
#        IR_BAND_POWER_FILE=<instances.tsv> IR_OUT=<dir> \
#        openroad -exit -no_init -threads 4 scripts/ir_engine.tcl

package require json

set faults 0
proc fail {name text} {
    incr ::faults
    puts "FAIL $name $text"
}
proc pass {name text} {
    puts "pass $name $text"
}
proc verdict {} {
    if {$::faults} {
        puts "ir_engine: $::faults faults"
        exit 1
    }
    puts "ir_engine: clean"
    exit 0
}
proc stop {name text} {
    fail $name $text
    verdict
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The slice's power leaves its M6 pins at its M5 straps, which lie 5.4 um
# apart, so a load point is placed every 5.4 um along each pin shape.
set supply_volts 0.7
set limit_pct    1.0
set load_pitch   5.4
set slice_master pct_slice
set pin_layer    M6
set source_layer M9

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {IR_ENGINE_ODB IR_SLICE_POWER_FILE IR_BAND_POWER_FILE IR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop input "$name is not set"
    }
}
foreach name {IR_ENGINE_ODB IR_SLICE_POWER_FILE IR_BAND_POWER_FILE} {
    if {![file readable $::env($name)]} {
        stop input "$::env($name) is missing"
    }
}
set out $::env(IR_OUT)
file mkdir $out

if {[catch {read_db $::env(IR_ENGINE_ODB)} message]} {
    stop input "$::env(IR_ENGINE_ODB) does not read: $message"
}
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Slice power
# ----------------------------------------------------------------------------
# The slice's own sign-off run gives its total power, register files included.
set file [open $::env(IR_SLICE_POWER_FILE)]
set text [read $file]
close $file
if {[catch {json::json2dict $text} report]} {
    stop slice_power "$::env(IR_SLICE_POWER_FILE) is not JSON"
}
if {![dict exists $report top] || [dict get $report top] ne $slice_master} {
    stop slice_power "$::env(IR_SLICE_POWER_FILE) is not a report of $slice_master"
}
if {![dict exists $report figures power_mw]} {
    stop slice_power "$::env(IR_SLICE_POWER_FILE) has no figure power_mw"
}
set slice_mw [dict get $report figures power_mw]
if {![string is double -strict $slice_mw] || $slice_mw <= 0} {
    stop slice_power "power_mw is $slice_mw"
}

# ----------------------------------------------------------------------------
# Band power
# ----------------------------------------------------------------------------
set file [open $::env(IR_BAND_POWER_FILE)]
set header [split [gets $file] \t]
set name_column  [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
    close $file
    stop band_power "$::env(IR_BAND_POWER_FILE) has no instance and total_w columns"
}
set band_power [dict create]
set line_number 1
while {[gets $file line] >= 0} {
    incr line_number
    set fields [split $line \t]
    set watts  [lindex $fields $power_column]
    if {[llength $fields] != [llength $header] || ![string is double -strict $watts]} {
        close $file
        stop band_power "line $line_number of $::env(IR_BAND_POWER_FILE) does not parse"
    }
    dict set band_power [lindex $fields $name_column] $watts
}
close $file

# ----------------------------------------------------------------------------
# Supply nets and sources
# ----------------------------------------------------------------------------
# The engine is fed over its supply pins, which must all lie on M9.
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
    }
}
if {[llength $supplies] == 0} {
    stop nets "the database has no supply net"
}
foreach net $supplies {
    set shapes 0
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $source_layer} {
                    stop sources "[$net getName] has a pin shape on [[$box getTechLayer] getName]"
                }
                incr shapes
            }
        }
    }
    if {$shapes == 0} {
        stop sources "[$net getName] has no pin shapes on $source_layer"
    }
    dict set source_shapes [$net getName] $shapes
}

# ----------------------------------------------------------------------------
# Slice loads
# ----------------------------------------------------------------------------
# PSM draws an instance's current at the centre of each of its pin shapes,
# all tied together, so a slice would load its M6 straps at one column.
# Each slice's pin shapes are turned into plain wires of the net, the slice
# leaves the net, and load cells with one small M6 pin each stand along the
# straps and share the slice's power evenly.
proc transform_box {inst box} {
    set origin [$inst getOrigin]
    set x0 [lindex $origin 0]
    set y0 [lindex $origin 1]
    set xs [list [$box xMin] [$box xMax]]
    set ys [list [$box yMin] [$box yMax]]
    switch [$inst getOrient] {
        R0   { }
        MX   { set ys [list [expr {-[$box yMax]}] [expr {-[$box yMin]}]] }
        MY   { set xs [list [expr {-[$box xMax]}] [expr {-[$box xMin]}]] }
        R180 {
            set xs [list [expr {-[$box xMax]}] [expr {-[$box xMin]}]]
            set ys [list [expr {-[$box yMax]}] [expr {-[$box yMin]}]]
        }
        default { error "orientation [$inst getOrient] of [$inst getName]" }
    }
    return [list [expr {$x0 + [lindex $xs 0]}] [expr {$y0 + [lindex $ys 0]}] \
                 [expr {$x0 + [lindex $xs 1]}] [expr {$y0 + [lindex $ys 1]}]]
}

# The load cells enter through a LEF written here, so that the timer knows
# their masters. Masters made in the database alone crash the power lookup.
set layer [$tech findLayer $pin_layer]
set side  [$layer getWidth]
set lef   [open $out/ir_loads.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach net $supplies {
    set net_name [$net getName]
    set use [string tolower [$net getSigType]]
    puts $lef "MACRO ir_load_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE [um $side] BY [um $side] ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $pin_layer ;"
    puts $lef "        RECT 0 0 [um $side] [um $side] ;\n    END\n  END $net_name\nEND ir_load_$net_name\n"
    dict set straps $net_name [odb::dbSWire_create $net ROUTED]
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $out/ir_loads.lef
foreach net $supplies {
    dict set load_masters [$net getName] [$db findMaster ir_load_[$net getName]]
}
set slices {}
set loads [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
        continue
    }
    set slice [$inst getName]
    lappend slices $slice
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set net_name [$net getName]
        set points {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $pin_layer} {
                    continue
                }
                lassign [transform_box $inst $box] x1 y1 x2 y2
                odb::dbSBox_create [dict get $straps $net_name] $layer $x1 $y1 $x2 $y2 STRIPE
                set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
                set length [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
                set count  [expr {max(1, round([um $length] / $load_pitch))}]
                for {set index 0} {$index < $count} {incr index} {
                    set along [expr {($index + 0.5) * $length / $count}]
                    if {$horizontal} {
                        lappend points [list [expr {round($x1 + $along)}] [expr {($y1 + $y2) / 2}]]
                    } else {
                        lappend points [list [expr {($x1 + $x2) / 2}] [expr {round($y1 + $along)}]]
                    }
                }
            }
        }
        if {[llength $points] == 0} {
            stop loads "$slice has no $pin_layer shapes on $net_name"
        }
        $iterm disconnect
        set watts [expr {$slice_mw * 1e-3 / [llength $points]}]
        set index 0
        foreach point $points {
            set load [odb::dbInst_create $block [dict get $load_masters $net_name] \
                          ir_load_${slice}_${net_name}_$index]
            $load setOrigin [expr {[lindex $point 0] - $side / 2}] [expr {[lindex $point 1] - $side / 2}]
            $load setPlacementStatus PLACED
            [$load findITerm $net_name] connect $net
            dict set loads [$load getName] [list $slice $watts]
            incr index
        }
        dict set load_counts $slice $net_name $index
    }
}
if {[llength $slices] == 0} {
    stop loads "the database has no $slice_master"
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]
set missing {}
set band_watts 0.0
set band_cells 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $loads $name]} {
        psm::set_inst_power $inst $scene [lindex [dict get $loads $name] 1]
    } elseif {$name in $slices} {
        psm::set_inst_power $inst $scene 0.0
        dict unset band_power $name
    } elseif {[dict exists $band_power $name]} {
        set watts [dict get $band_power $name]
        psm::set_inst_power $inst $scene $watts
        set band_watts [expr {$band_watts + $watts}]
        incr band_cells
        dict unset band_power $name
    } else {
        lappend missing $name
    }
}
if {[llength $missing]} {
    stop band_power "[llength $missing] instances have no power, first [lindex $missing 0]"
}
if {[dict size $band_power]} {
    stop band_power "[dict size $band_power] rows name no instance, first [lindex [dict keys $band_power] 0]"
}

puts [format "slices   %d x %.2f mW from %s" [llength $slices] $slice_mw $::env(IR_SLICE_POWER_FILE)]
puts [format "band     %d cells, %.2f mW from %s" $band_cells [expr {$band_watts * 1e3}] $::env(IR_BAND_POWER_FILE)]
foreach slice $slices {
    set counts {}
    dict for {net_name count} [dict get $load_counts $slice] {
        lappend counts "$count on $net_name"
    }
    puts [format "loads    %-9s %s" $slice [join $counts ", "]]
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
foreach net $supplies {
    set volts [expr {[$net getSigType] eq "POWER" ? $supply_volts : 0.0}]
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
}

foreach net $supplies {
    set net_name  [$net getName]
    set volts     [expr {[$net getSigType] eq "POWER" ? $supply_volts : 0.0}]
    set voltages  $out/$net_name.voltage.csv
    set currents  $out/$net_name.current.csv
    file delete -force $voltages $currents

    # a slice cut off from the grid is named with its lost load points
    set report $out/$net_name.open.rpt
    file delete -force $report
    if {[catch {check_power_grid -net $net_name -error_file $report}]} {
        set cut_off [dict create]
        if {[file readable $report]} {
            set file [open $report]
            while {[gets $file line] >= 0} {
                if {[regexp {srcs: inst:(\S+)} $line -> name] && [dict exists $loads $name]} {
                    dict incr cut_off [lindex [dict get $loads $name] 0]
                }
            }
            close $file
        }
        set lost {}
        dict for {slice count} $cut_off {
            lappend lost "$slice ($count load points)"
        }
        if {[llength $lost] == 0} {
            lappend lost "part of the grid, see $report"
        }
        fail $net_name "cut off from the $source_layer pins: [join $lost {, }]"
        continue
    }

    if {[catch {analyze_power_grid -net $net_name -voltage_file $voltages \
                    -enable_em -em_outfile $currents} message]} {
        fail $net_name "analysis stopped: [lindex [split $message \n] 0]"
        continue
    }
    if {![file readable $voltages]} {
        fail $net_name "no voltage file"
        continue
    }

    # worst drop per slice and over the band's cells
    set file [open $voltages]
    gets $file
    set worst [dict create]
    set seen 0
    set line_number 1
    set broken 0
    while {[gets $file line] >= 0} {
        incr line_number
        set fields [split $line ,]
        lassign $fields name terminal layer_name x y value
        if {[llength $fields] != 6 || ![string is double -strict $value]} {
            set broken $line_number
            break
        }
        set name [string map {\\ {}} $name]
        if {[dict exists $loads $name]} {
            set group [lindex [dict get $loads $name] 0]
            incr seen
        } else {
            set group band
        }
        set drop [expr {abs($volts - $value) * 1e3}]
        if {![dict exists $worst $group] || $drop > [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $drop $x $y]
        }
    }
    close $file
    if {$broken} {
        fail $net_name "line $broken of $voltages does not parse"
        continue
    }
    set expected [llength [dict keys $loads ir_load_*_${net_name}_*]]
    if {$seen != $expected} {
        fail $net_name "$seen of $expected slice load points are in $voltages"
        continue
    }

    set top {}
    foreach group [concat $slices band] {
        if {![dict exists $worst $group]} {
            continue
        }
        lassign [dict get $worst $group] drop x y
        puts [format "drop     %-4s %-9s %6.2f mV at (%s, %s)" $net_name $group $drop $x $y]
        if {$top eq "" || $drop > [lindex $top 0]} {
            set top [list $drop $group $x $y]
        }
    }
    lassign $top drop group x y
    set pct [expr {$drop / ($supply_volts * 1e3) * 100.0}]
    set text [format "%.2f %% (%.2f mV, at most %.1f %%) at %s (%s, %s), over %d pin shapes on %s" \
                  $pct $drop $limit_pct $group $x $y [dict get $source_shapes $net_name] $source_layer]
    if {$pct <= $limit_pct} {
        pass $net_name $text
    } else {
        fail $net_name $text
    }
}

verdict
