# ============================================================================
# ir_engine.tcl : engine static IR drop, slice power on its pins
# ============================================================================
#
# Usage: IR_ENGINE_ODB=<.odb> IR_SLICE_POWER_FILE=<report.json> \
#        IR_SLICE_CURRENT_DIR=<slice ir folder> \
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
set supply_volts  0.7
set limit_pct     1.0
set slice_master  pct_slice
set pin_layer     M6
set via_layer     M5
set source_layer  M9
set current_match 0.02

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {IR_ENGINE_ODB IR_SLICE_POWER_FILE IR_SLICE_CURRENT_DIR IR_BAND_POWER_FILE IR_OUT} {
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
# Slice current
# ----------------------------------------------------------------------------
# The slice's own sign-off IR run feeds each rail at its M6 pins and writes
# the current of every segment of its grid. The vias from M6 down to M5 are
# where the slice draws its current from its pins, register files and all,
# so each of them becomes a load point with its share of the slice's power.
# Both files must come from the run whose power is read above.
proc read_slice_vias {path} {
    set file [open $path]
    set header [gets $file]
    set expected "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
    if {$header ne $expected} {
        close $file
        stop slice_current "$path does not start with the segment header"
    }
    set vias {}
    set line_number 1
    while {[gets $file line] >= 0} {
        incr line_number
        set fields [split $line ,]
        lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
        if {[llength $fields] != 7 || ![string is double -strict $amperes]
            || ![string is double -strict $x0] || ![string is double -strict $y0]
            || ![string is double -strict $x1] || ![string is double -strict $y1]} {
            close $file
            stop slice_current "line $line_number of $path does not parse"
        }
        # the via is placed at its node on the pin layer
        if {$layer0 eq $::via_layer && $layer1 eq $::pin_layer} {
            lappend vias [list $x1 $y1 [expr {abs($amperes)}]]
        } elseif {$layer0 eq $::pin_layer && $layer1 eq $::via_layer} {
            lappend vias [list $x0 $y0 [expr {abs($amperes)}]]
        }
    }
    close $file
    return $vias
}

set slice_vias [dict create]
foreach net_name {VDD VSS} {
    set path [file join $::env(IR_SLICE_CURRENT_DIR) $net_name.current.csv]
    if {![file readable $path]} {
        stop slice_current "$path is missing"
    }
    set vias [read_slice_vias $path]
    if {[llength $vias] == 0} {
        stop slice_current "$path has no $via_layer to $pin_layer via"
    }
    set amperes 0.0
    foreach via $vias {
        set amperes [expr {$amperes + [lindex $via 2]}]
    }
    set slice_amperes [expr {$slice_mw * 1e-3 / $supply_volts}]
    if {abs($amperes - $slice_amperes) > $current_match * $slice_amperes} {
        stop slice_current [format "%s: %.2f mA through %d vias, but %.2f mW at %.2f V draws %.2f mA" \
            $path [expr {$amperes * 1e3}] [llength $vias] $slice_mw $supply_volts [expr {$slice_amperes * 1e3}]]
    }
    dict set slice_vias $net_name [list $amperes $vias]
    puts [format "current  %-4s %d vias from %s to %s, %.2f mA, from %s" \
        $net_name [llength $vias] $pin_layer $via_layer [expr {$amperes * 1e3}] $path]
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
# leaves the net, and a load cell with one small M6 pin stands at each of
# the slice's M6 to M5 vias and draws that via's share of the slice's power.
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

proc transform_point {inst x y} {
    lassign [$inst getOrigin] x0 y0
    switch [$inst getOrient] {
        R0      { return [list [expr {$x0 + $x}] [expr {$y0 + $y}]] }
        MX      { return [list [expr {$x0 + $x}] [expr {$y0 - $y}]] }
        MY      { return [list [expr {$x0 - $x}] [expr {$y0 + $y}]] }
        R180    { return [list [expr {$x0 - $x}] [expr {$y0 - $y}]] }
        default { error "orientation [$inst getOrient] of [$inst getName]" }
    }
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
        set pin_name [[$iterm getMTerm] getName]
        if {![dict exists $slice_vias $pin_name]} {
            stop loads "$slice pin $pin_name has no current file"
        }
        set pin_boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $pin_layer} {
                    continue
                }
                lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lassign [transform_box $inst $box] x1 y1 x2 y2
                odb::dbSBox_create [dict get $straps $net_name] $layer $x1 $y1 $x2 $y2 STRIPE
            }
        }
        if {[llength $pin_boxes] == 0} {
            stop loads "$slice has no $pin_layer shapes on $net_name"
        }

        # every via must stand on one of the pin shapes it is drawn from
        lassign [dict get $slice_vias $pin_name] amperes vias
        set points {}
        foreach via $vias {
            lassign $via x y via_amperes
            set x [expr {round($x * $dbu)}]
            set y [expr {round($y * $dbu)}]
            set inside 0
            foreach box $pin_boxes {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                stop loads [format "the %s via at (%.3f, %.3f) of the slice lies on no %s pin shape of %s" \
                    $pin_name [um $x] [um $y] $pin_layer $pin_name]
            }
            lassign [transform_point $inst $x $y] px py
            lappend points [list $px $py [expr {$slice_mw * 1e-3 * $via_amperes / $amperes}]]
        }
        $iterm disconnect

        set index 0
        foreach point $points {
            lassign $point px py watts
            set load [odb::dbInst_create $block [dict get $load_masters $net_name] \
                          ir_load_${slice}_${net_name}_$index]
            $load setOrigin [expr {$px - $side / 2}] [expr {$py - $side / 2}]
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
