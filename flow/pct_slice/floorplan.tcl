# ============================================================================
# floorplan.tcl : slice macro pairs, channel blockages and pins
# ============================================================================

source $::env(FLOW_COMMON)/pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ============================================================================
# Register file macros
# ============================================================================
# Banks are ordered by the index in their instance name. Each pair stands
# upright against the north edge with its pin edges facing one shared
# channel: the even bank mirrored (MY) on the west, the odd bank (R0) on the
# east. With an odd bank count the last bank stands alone (R0) at the east
# edge, with a channel of its own on its pin side. Half of the units sit
# flush with the west edge and half with the east edge, back to back, which
# leaves one strip of rows in the middle.
proc floorplan_bank_index {name} {
    if {[regexp {\[(\d+)\]} $name -> index] || [regexp {(\d+)} $name -> index]} {
        return $index
    }
    error "floorplan: no bank index in macro $name"
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [floorplan_bank_index [$inst getName]] $inst]
    }
}
set macros [lsort -integer -index 0 $macros]
set macro_count [llength $macros]
if {$macro_count < 2} {
    error "floorplan: $macro_count register file macros, expected at least two"
}

set master       [[lindex $macros 0 1] getMaster]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set channel      $::env(SLICE_CHANNEL)
set macro_y      [expr {$core_y1 - $macro_height}]

# Units west to east: pairs, then the single bank if there is one.
set units {}
for {set index 0} {$index + 1 < $macro_count} {incr index 2} {
    lappend units [list [lindex $macros $index 1] [lindex $macros [expr {$index + 1}] 1]]
}
if {$macro_count % 2} {
    lappend units [list "" [lindex $macros end 1]]
}
set unit_count [llength $units]
set west_units [expr {($unit_count + 1) / 2}]

proc floorplan_unit_width {unit} {
    upvar 1 macro_width macro_width channel channel
    if {[lindex $unit 0] eq ""} {
        return [expr {$macro_width + $channel}]
    }
    return [expr {2 * $macro_width + $channel}]
}

set unit_x {}
set x $core_x0
foreach unit [lrange $units 0 [expr {$west_units - 1}]] {
    lappend unit_x $x
    set x [expr {$x + [floorplan_unit_width $unit]}]
}
set east_x_list {}
set x $core_x1
foreach unit [lreverse [lrange $units $west_units end]] {
    set x [expr {$x - [floorplan_unit_width $unit]}]
    set east_x_list [linsert $east_x_list 0 $x]
}
set unit_x [concat $unit_x $east_x_list]

set channels {}
foreach unit $units x $unit_x {
    lassign $unit west_inst east_inst
    if {$west_inst ne ""} {
        place_macro -macro_name [$west_inst getName] -location [list $x $macro_y] \
            -orientation MY -exact
        $west_inst setPlacementStatus FIRM
        set x [expr {$x + $macro_width}]
    }
    set east_x [expr {$x + $channel}]
    place_macro -macro_name [$east_inst getName] -location [list $east_x $macro_y] \
        -orientation R0 -exact
    $east_inst setPlacementStatus FIRM
    lappend channels [list $x $east_x]
}

# ============================================================================
# Channel blockages
# ============================================================================
# The channels are held to a low density, so that global placement leaves
# them to the cells tied to the macro pins (read data registers, write
# drivers) and keeps room for the hold buffers that come after the tree.
set channel_density $::env(SLICE_CHANNEL_DENSITY)
foreach span $channels {
    lassign $span x0 x1
    create_blockage -region [list $x0 $macro_y $x1 $core_y1] -max_density $channel_density
}

# ============================================================================
# Pins
# ============================================================================
# Every signal port is on the south edge. The row port is centred on it,
# with the clock and reset to its west, configuration and sequencer controls
# beyond them, the result port and status to its east and scan at both ends.
set pin_layer $::env(SLICE_PIN_LAYER)
set pin_pitch $::env(SLICE_PIN_PITCH)

set row_pins [concat row_valid [pins_matching row_data*] row_ready]
set clock_pins {clk rst_n}
set control_pins [concat [pins_matching ctl_*] cfg_valid [pins_matching cfg_bank*] \
    [pins_matching cfg_data*]]
set result_pins [concat res_req [pins_matching res_bank*] res_valid [pins_matching res_data*] sta_idle]
set scan_in_pins [concat dft_se dft_tm [pins_matching dft_si*]]
set scan_out_pins [pins_matching dft_so*]

set core_middle [expr {($core_x0 + $core_x1) / 2}]
set row_x0 [expr {$core_middle - [pins_row_width $row_pins $pin_pitch] / 2}]
pins_place_row $row_pins south $row_x0 $pin_pitch $pin_layer

set west_x [expr {$row_x0 - [pins_row_width [concat $control_pins $clock_pins] $pin_pitch]}]
set west_x [pins_place_row $control_pins south $west_x $pin_pitch $pin_layer]
pins_place_row $clock_pins south $west_x $pin_pitch $pin_layer

set east_x [expr {$row_x0 + [pins_row_width $row_pins $pin_pitch]}]
pins_place_row $result_pins south $east_x $pin_pitch $pin_layer

pins_place_row $scan_in_pins south [expr {$core_x0 + $pin_pitch}] $pin_pitch $pin_layer
set scan_out_x [expr {$core_x1 - [pins_row_width $scan_out_pins $pin_pitch]}]
pins_place_row $scan_out_pins south $scan_out_x $pin_pitch $pin_layer

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] is not placed"
    }
    incr placed
}
utl::info FLW 912 "Placed $macro_count macros in $unit_count units and $placed ports."
