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
    utl::info FLW 921 [format "%s clocked by %s from %s" $inst_name $buffer_name [$branch_net getName]]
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

repair_timing_helper
detailed_placement
check_placement -verbose
