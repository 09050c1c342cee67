# ============================================================================
# regions.tcl : band regions of the top units
# ============================================================================

source $::env(ENGINE_FLOW)/band.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# The band lies between the two slice rows, less the keep-outs.
set slices {}
set band_y0 [expr {double([$core yMin]) / $dbu}]
set band_y1 [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
        lappend slices [list $index $inst]
        set box [$inst getBBox]
        if {$index < 4} {
            set band_y1 [expr {min($band_y1, double([$box yMin]) / $dbu)}]
        } else {
            set band_y0 [expr {max($band_y0, double([$box yMax]) / $dbu)}]
        }
    }
}
set slices [lsort -integer -index 0 $slices]

set row_y0 [expr {$band_y0 + $::env(MACRO_ROWS_HALO_Y)}]
set row_y1 [expr {$band_y1 - $::env(MACRO_ROWS_HALO_Y)}]
set band_middle [expr {($row_y0 + $row_y1) / 2}]
set unit_density $::env(ENGINE_UNIT_DENSITY)

# ============================================================================
# Regions
# ============================================================================
# Each top unit is held to its part of the band by an inclusive region, so
# that its cells stay there while repair buffers and glue logic may still
# use the space. Region widths follow the units' own cell area.

proc regions_area {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return $area
}

proc regions_create {name insts x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    if {![llength $insts]} {
        error "regions: no instances for region $name"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    foreach inst $insts {
        $region addInst $inst
    }
    utl::info FLW 940 [format "Region %s: %d instances in %.1f..%.1f x %.1f..%.1f um." \
        $name [llength $insts] $x0 $x1 $y0 $y1]
}

# West end: decoder, CRC, sequencer and collector
set west_insts {}
foreach unit $::env(ENGINE_WEST_UNITS) {
    set insts [band_unit_insts $unit]
    if {![llength $insts]} {
        error "regions: no instances under $unit"
    }
    set west_insts [concat $west_insts $insts]
}
set west_width [expr {[regions_area $west_insts] / (($row_y1 - $row_y0) * $unit_density)}]
set west_x1 [expr {$core_x0 + $west_width}]
regions_create west $west_insts $core_x0 $row_y0 $west_x1 $row_y1

# Stations: under or over their slice's row port, in the band half next to it
proc regions_port_x {inst pattern} {
    set sum 0.0
    set count 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
            incr count
        }
    }
    if {!$count} {
        error "regions: [$inst getName] has no pin $pattern"
    }
    return [expr {$sum / $count}]
}

set half_height [expr {($row_y1 - $row_y0) / 2}]
foreach entry $slices {
    lassign $entry index inst
    set station [format $::env(ENGINE_STATION_UNIT) $index]
    set insts [band_unit_insts $station]
    set width [expr {[regions_area $insts] / ($half_height * $unit_density)}]
    set width [expr {max($width, $::env(ENGINE_STATION_MIN_WIDTH))}]
    set port_x [regions_port_x $inst row_*]
    set x0 [expr {max($west_x1, $port_x - $width / 2)}]
    set x1 [expr {$x0 + $width}]
    if {$index < 4} {
        regions_create station$index $insts $x0 $band_middle $x1 $row_y1
    } else {
        regions_create station$index $insts $x0 $row_y0 $x1 $band_middle
    }
}

# Repeater: halfway along the band
set repeater_insts {}
foreach unit $::env(ENGINE_REPEATER_UNITS) {
    set repeater_insts [concat $repeater_insts [band_unit_insts $unit]]
}
set repeater_width [expr {[regions_area $repeater_insts] / (($row_y1 - $row_y0) * $unit_density)}]
set repeater_width [expr {max($repeater_width, $::env(ENGINE_STATION_MIN_WIDTH))}]
set core_middle [expr {($core_x0 + $core_x1) / 2}]
regions_create repeater $repeater_insts [expr {$core_middle - $repeater_width / 2}] $row_y0 \
    [expr {$core_middle + $repeater_width / 2}] $row_y1

