# ============================================================================
# spoil_layout.tcl : bad database copies for the layout check selftest
# ============================================================================
#
# Usage: SPOIL_DB=<.odb> SPOIL_CASE=<case> SPOIL_OUT=<.odb> \
#        openroad -exit -no_init scripts/spoil_layout.tcl

read_db $::env(SPOIL_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set case  $::env(SPOIL_CASE)

proc microns {value} {
    return [expr {round($value * $::dbu)}]
}

proc first_signal_net {} {
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] > 1} {
            return $net
        }
    }
    error "spoil: no signal net"
}

proc slice_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "spoil: no instance $name"
    }
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# Three cells in ten go to their SLVT twins, above the 28% limit.
proc spoil_slvt {} {
    global block tech dbu die
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    set count 0
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        if {[incr count] % 10 >= 3} {
            continue
        }
        regsub {_(L|R)$} [$master getName] {_SL} twin
        set other [[ord::get_db] findMaster $twin]
        if {$other ne "NULL" && [$inst swapMaster $other]} {
            incr swapped
        }
    }
    puts "spoil: $swapped of $count cells swapped to SLVT"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Unplaced buffers add 2,000 um2, which lifts the slice over 58%.
proc spoil_utilization {} {
    global block tech dbu die
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set count [expr {int(ceil(2000.0 / $area))}]
    for {set index 0} {$index < $count} {incr index} {
        odb::dbInst_create $block $master spoil_fill_$index
    }
    puts "spoil: $count buffers of [format %.3f $area] um2 added"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# One signal pin moves to the middle of the north edge.
proc spoil_pin {} {
    global block tech dbu die
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]]} {
            break
        }
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $pin [$tech findLayer M5] $x [expr {[$die yMax] - [microns 0.2]}] \
        [expr {$x + [microns 0.024]}] [$die yMax]
    $pin setPlacementStatus PLACED
    puts "spoil: port [$bterm getName] moved to the north edge"
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
proc spoil_slice_macro {} {
    global block tech dbu die
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
            break
        }
    }
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "spoil: [$inst getName] turned from MY to R0"
}

proc spoil_engine_macro {} {
    global block tech dbu die
    set inst [slice_instance u_slice5]
    $inst setOrient R0
    puts "spoil: u_slice5 turned from MX to R0"
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# u_slice3 is moved 5 um east, so its channel opens to about 10.4 um.
proc spoil_channel {} {
    global block tech dbu die
    set inst [slice_instance u_slice3]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [microns 5.0]}] $y
    puts "spoil: u_slice3 moved 5 um east"
}

# One cell is moved into the channel between u_slice0 and u_slice1.
proc spoil_channel_cell {} {
    global block tech dbu die
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
            break
        }
    }
    set slice [[$block findInst u_slice0] getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$slice xMax] + [microns 1.0]}] [expr {[$slice yMin] + [microns 10.0]}]
    puts "spoil: [$inst getName] moved into the channel east of u_slice0"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# One routed segment on the layer above the limit.
proc spoil_signal_wire {} {
    global block tech dbu die
    set net [first_signal_net]
    set layer [$tech findLayer $::env(SPOIL_LAYER)]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + [microns 2.0]}] $y
    $encoder end
    puts "spoil: net [$net getName] routed on $::env(SPOIL_LAYER)"
}

proc spoil_supply_wire {} {
    global block tech dbu die
    set net [$block findNet VDD]
    set layer [$tech findLayer $::env(SPOIL_LAYER)]
    set swire [odb::dbSWire_create $net ROUTED]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    odb::dbSBox_create $swire $layer $x $y [expr {$x + [microns 2.0]}] [expr {$y + [microns 0.5]}] STRIPE
    puts "spoil: VDD strap added on $::env(SPOIL_LAYER)"
}

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------
if {[info commands spoil_$case] eq ""} {
    error "spoil: unknown case $case"
}
spoil_$case
write_db $::env(SPOIL_OUT)
