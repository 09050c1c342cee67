# ============================================================================
# clock.tcl : macro clock pins and timing repair after CTS
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Register tree leaves
# ----------------------------------------------------------------------------
# A leaf is a net of the tree under the root that drives registers directly.
# Nets behind a clock gate are not followed, so the macros stay on the
# ungated clock as in the RTL.
proc clock_tree_leaves {root_name} {
    set leaves {}
    set pending [list [[ord::get_db_block] findNet $root_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_sink 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match {BUF*} $master] || [string match {INV*} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {![string match {ICG*} $master]} {
                set drives_sink 1
            }
        }
        if {$drives_sink && [$net getName] ne $root_name} {
            lappend leaves $net
        }
    }
    return $leaves
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Each macro gets a clock buffer of its own at its clock pins, driven from
# the net that feeds the nearest register leaf buffer. The macro is then
# clocked one strong buffer after that branch point, a little ahead of the
# leaf's registers, which saves hold buffers on its 145 inputs.
# Hanging the pins on a leaf net itself loaded it with long wires, and the
# macros came 180 ps late at the slow corner.
proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    error "clock: net [$net getName] has no driver"
}

set pins_by_macro {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name
    dict lappend pins_by_macro $inst_name [list $pin_name $root_name]
}

set leaves_by_root {}
set macro_branches {}
dict for {inst_name pins} $pins_by_macro {
    set root_name [lindex $pins 0 1]
    if {![dict exists $leaves_by_root $root_name]} {
        set leaves [clock_tree_leaves $root_name]
        if {![llength $leaves]} {
            error "clock: no register leaf under $root_name"
        }
        dict set leaves_by_root $root_name $leaves
    }

    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pins 0 0]] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves_by_root $root_name] {
        lassign [[clock_net_driver $leaf] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    set leaf_buffer [clock_net_driver $best]
    set branch_net [[$leaf_buffer findITerm A] getNet]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set buffer_name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set macro_net [odb::dbNet_create $block "${buffer_name}_net"]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $macro_net
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect $macro_net
    }
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    dict set macro_branches [$branch_net getName] 1
    utl::info FLW 921 [format "%s clocked by %s from %s" $inst_name $buffer_name [$branch_net getName]]
}

# A register that the tree left on a branch net now shares it with the long
# wires to the macro buffers, and its clock slew reached 91 ps at TT (run
# S6). Each such register moves to the nearest leaf below that branch.
foreach branch_name [dict keys $macro_branches] {
    set branch_net [$block findNet $branch_name]
    set leaf_buffers {}
    set registers {}
    foreach iterm [$branch_net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match clkbuf_leaf_* $name]} {
            lappend leaf_buffers $inst
        } elseif {[string match {SDFH*} $master] || [string match {DFF*} $master]} {
            lappend registers $iterm
        }
    }
    foreach iterm $registers {
        if {![llength $leaf_buffers]} {
            error "clock: no leaf below $branch_name for [[$iterm getInst] getName]"
        }
        lassign [[$iterm getInst] getLocation] reg_x reg_y
        set best ""
        foreach leaf $leaf_buffers {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $reg_x) + abs($y - $reg_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set leaf_net [[$best findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $leaf_net
        utl::info FLW 927 [format "%s moved from %s to %s" [[$iterm getInst] getName] $branch_name [$leaf_net getName]]
    }
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which only exists once the
# tree is built. The constraints are therefore read again here, ahead of the
# repair that the tree step was told to skip.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early registers behind late inputs
# ----------------------------------------------------------------------------
# The control inputs arrive 735 ps after the mean. rst_n enters the last
# gate ahead of row_ready and sta_idle (late_inputs.tcl at the floorplan);
# should a register still miss setup from an input port, it is delayed
# one clock buffer at a time, as long as it stays within 40 ps of the mean
# at every corner, inside the 50 ps that a port register is allowed.
proc skew_arrivals {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk]} {
        return {}
    }
    return [dict get $found clk]
}

proc skew_room {pin means} {
    set room 1.0
    dict for {corner time} [skew_arrivals $pin] {
        set room [expr {min($room, [dict get $means $corner] + 40e-12 - $time)}]
    }
    return $room
}

set skew_means [lindex [::clock_arrival::measure clk] 2]
set skew_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set skew_count 0
# The path objects do not survive a netlist edit, so the endpoints are
# listed first.
set skew_endpoints {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max \
        -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    lappend skew_endpoints [get_full_name [$path_end pin]]
}
foreach endpoint [lsort -unique $skew_endpoints] {
    set data_pin [get_pins $endpoint]
    set inst [sta::sta_to_db_inst [$data_pin instance]]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} {
        continue
    }
    set clock_pin [get_pins [$clock_iterm getName /]]
    set slack [get_property $data_pin slack_max]
    for {set step 0} {$step < 4 && $slack < 0} {incr step} {
        if {[skew_room $clock_pin $skew_means] < 20e-12} {
            break
        }
        lassign [$clock_iterm getAvgXY] found x y
        set name "clkskew_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_$step"
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $name -net_name ${name}_net
        estimate_parasitics -placement
        set gained [get_property $data_pin slack_max]
        incr skew_count
        utl::info FLW 925 [format "%s clock delayed by %s, setup slack %.1f to %.1f ps" \
            [$inst getName] $name $slack $gained]
        set slack $gained
    }
}
utl::info FLW 926 "$skew_count clock delay buffers on registers behind late inputs"


repair_timing_helper
detailed_placement
check_placement -verbose
