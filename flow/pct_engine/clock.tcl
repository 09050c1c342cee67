# ============================================================================
# clock.tcl : slice clock trunk, tree delay and repair after CTS
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]

proc clock_buffer {name master input_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# ----------------------------------------------------------------------------
# Slice clock trunk
# ----------------------------------------------------------------------------
# The slices' clock pins face the band, those of u_sliceN and u_sliceN+4 on
# one column. A balanced trunk runs from the clock port along the band: a
# root and a middle buffer, one buffer for each half, and one buffer for each
# column that drives the two slices of that column.
#
# Between these buffers the trunk is repeated every clock_trunk_segment um
# at most. In run E9 its segments were 71 to 143 um long, and after detailed
# routing the western branch came about 47 ps later than the estimates
# (runs/E9.rst, section 3.3): the detailed router put the trunk on M6 among
# the band's long horizontal signal wires, where 75% of each trunk net's
# extracted capacitance was coupling (clkbuf_slice_repeat_net 24.9 of 32.5
# fF at FF), and the wire delay of a segment grows with the square of its
# length, so that a 143 um segment carried about 30 ps of wire delay and
# its share of the added capacitance. At 48 um a segment's wire delay is a
# few picoseconds, and the same share of added capacitance moves it by
# about one.
set ::clock_trunk_segment 48

set root_name [lindex $::slice_clock_pins 0 1]
set root_net [$block findNet $root_name]
set port_xy [[lindex [$root_net getBTerms] 0] getFirstPinLocation]
lassign $port_xy found port_x port_y
# Each slice pin leaves its leaf of the tree, and buffers left without a
# load are removed.
foreach entry $::slice_clock_pins {
    set iterm [[$block findInst [lindex $entry 0]] findITerm clk]
    set net [$iterm getNet]
    $iterm disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match {BUF*} [[$driver getMaster] getName]]} {
            break
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set columns {}
foreach entry $::slice_clock_pins {
    lassign $entry inst_name net_name
    regexp {(\d+)$} $inst_name -> index
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [expr {$index % 4}] [list $iterm $x $y]
}

set column_x {}
set band_y 0
foreach column [lsort -integer [dict keys $columns]] {
    set pins [dict get $columns $column]
    set x 0
    set y 0
    foreach pin $pins {
        set x [expr {$x + [lindex $pin 1]}]
        set y [expr {$y + [lindex $pin 2]}]
    }
    lappend column_x [expr {$x / [llength $pins]}]
    set band_y [expr {$y / [llength $pins]}]
}

# A chain of trunk buffers from the driver at x0 to the buffer named last
# at x1, with repeaters between them so that no segment is longer than the
# limit; returns the last buffer's output net.
proc clock_trunk_chain {prefix master input_net x0 x1 y last} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [expr {max(1, int(ceil(abs($x1 - $x0) / ($::clock_trunk_segment * double($dbu)))))}]
    set net $input_net
    for {set k 1} {$k < $count} {incr k} {
        set net [clock_buffer ${prefix}_$k $master $net \
            [expr {$x0 + ($x1 - $x0) * $k / double($count)}] $y]
    }
    return [clock_buffer $last $master $net $x1 $y]
}

set middle_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]
set root_x   [expr {$port_x + 2 * $dbu}]
set trunk_root   [clock_buffer clkbuf_slice_root $trunk_master $root_net $root_x $port_y]
set trunk_middle [clock_trunk_chain clkbuf_slice_repeat $trunk_master $trunk_root \
    $root_x $middle_x $band_y clkbuf_slice_middle]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set halves [list \
    [clock_trunk_chain clkbuf_slice_repeat_west $trunk_master $trunk_middle \
        $middle_x $west_x $band_y clkbuf_slice_west] \
    [clock_trunk_chain clkbuf_slice_repeat_east $trunk_master $trunk_middle \
        $middle_x $east_x $band_y clkbuf_slice_east]]

foreach column [lsort -integer [dict keys $columns]] x $column_x {
    set half [lindex $halves [expr {$column / 2}]]
    set half_x [expr {$column / 2 ? $east_x : $west_x}]
    set column_net [clock_trunk_chain clkbuf_slice_repeat_column$column $trunk_master $half \
        $half_x $x $band_y clkbuf_slice_column$column]
    foreach pin [dict get $columns $column] {
        [lindex $pin 0] connect $column_net
    }
}
global_connect
set trunk_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_slice_* [$inst getName]]} {
        incr trunk_buffers
    }
}
utl::info FLW 951 "Slice clock trunk built for [llength $::slice_clock_pins] slices, $trunk_buffers buffers, segments of at most $::clock_trunk_segment um."

# ----------------------------------------------------------------------------
# Register balance
# ----------------------------------------------------------------------------
# Without insertion delays the tree builder clocks the gates where it clocks
# the registers, so every gated register comes one gate and one subtree
# later, and subtrees of unequal depth spread further (178 ps over the
# band's registers in run E2, where only the ungated registers were delayed
# as one). With insertion delays on, the builder did not finish the band's
# register tree in 15 minutes. Here every branch is delayed by buffers until
# its registers come within a few picoseconds of the band's late registers:
# walking the tree from the root, a branch whose every register is early
# gets one buffer at its input, and on a leaf net the early registers share
# one buffer. Each round adds at most one stage to a path.
proc clock_is_buffer {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc clock_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Slow-corner clock arrival of each band register, by instance/pin name
proc clock_register_arrivals {} {
    set arrivals [dict create]
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            dict set arrivals "[$inst getName]/[[$iterm getMTerm] getName]" [dict get $corners slow]
        }
    }
    return $arrivals
}

# Latest register arrival under a clock net (empty if it reaches none)
proc clock_subtree_latest {net} {
    global clock_latest_cache clock_arrivals
    set key [$net getName]
    if {[info exists clock_latest_cache($key)]} {
        return $clock_latest_cache($key)
    }
    set latest ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[clock_is_buffer $inst] || [string match {ICG*} [$master getName]]} {
            set output [clock_output_net $inst]
            set time [expr {$output eq "NULL" ? "" : [clock_subtree_latest $output]}]
        } else {
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set time [expr {[dict exists $clock_arrivals $name] ? [dict get $clock_arrivals $name] : ""}]
        }
        if {$time ne "" && ($latest eq "" || $time > $latest)} {
            set latest $time
        }
    }
    set clock_latest_cache($key) $latest
    return $latest
}

# One round below a net: returns the number of buffers added.
proc clock_balance_net {net target step round buffer_master} {
    global clock_arrivals clock_balance_count
    set early {}
    set added 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match {clkbuf_slice_*} [$inst getName]]} {
            continue
        }
        if {[clock_is_buffer $inst] || [string match {ICG*} [$master getName]]} {
            set output [clock_output_net $inst]
            if {$output eq "NULL"} {
                continue
            }
            set latest [clock_subtree_latest $output]
            if {$latest eq ""} {
                continue
            }
            if {$target - $latest >= $step} {
                lassign [$inst getLocation] x y
                set name clkbuf_balance${round}_[incr clock_balance_count]
                set delayed [clock_buffer $name $buffer_master $net $x $y]
                $iterm connect $delayed
                incr added
            } else {
                incr added [clock_balance_net $output $target $step $round $buffer_master]
            }
        } else {
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $clock_arrivals $name]
                && $target - [dict get $clock_arrivals $name] >= $step} {
                lappend early $iterm
            }
        }
    }
    if {[llength $early]} {
        set x 0
        set y 0
        foreach iterm $early {
            lassign [[$iterm getInst] getLocation] ix iy
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
        }
        set name clkbuf_balance${round}_[incr clock_balance_count]
        set delayed [clock_buffer $name $buffer_master $net \
            [expr {$x / [llength $early]}] [expr {$y / [llength $early]}]]
        foreach iterm $early {
            $iterm connect $delayed
        }
        incr added
    }
    return $added
}

proc clock_spread {arrivals} {
    set times [lsort -real [dict values $arrivals]]
    set count [llength $times]
    return [list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / $count}] \
        [lindex $times [expr {int(0.99 * ($count - 1))}]] [lindex $times end]]
}

set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
estimate_parasitics -placement

# The target is the 99th percentile of the first arrivals, so that a few
# late registers do not set it, and it stays fixed: taken afresh each
# round, it rose by one stage a round with the registers that overshot it.
# A branch is delayed when it is early by more than the step, about half of
# one buffer's delay (24 ps at SS), so that the registers end within about
# one step of the target.
set step 12e-12
set ::clock_balance_count 0
set target ""
for {set round 0} {$round < 16} {incr round} {
    set ::clock_arrivals [clock_register_arrivals]
    if {![dict size $::clock_arrivals]} {
        error "clock: no clock arrival at the band registers"
    }
    lassign [clock_spread $::clock_arrivals] earliest mean percentile latest
    if {$target eq ""} {
        set target $percentile
    }
    array unset ::clock_latest_cache
    set added [clock_balance_net $root_net $target $step $round $delay_master]
    utl::info FLW 953 [format "Band registers %.1f to %.1f ps, mean %.1f, target %.1f: %d buffers added." \
        [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {$mean * 1e12}] \
        [expr {$target * 1e12}] $added]
    if {!$added} {
        break
    }
    global_connect
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Band tree delay
# ----------------------------------------------------------------------------
# A slice register is clocked at the trunk's arrival plus the slice's
# internal latency, the mean clock arrival at its registers that is written
# beside its Liberty view. The band's own tree, or else the slice trunk, is
# delayed at its root by buffers until the band's mean arrival stands
# clock_band_lead after the slices' in this estimate.
#
# The lead allows for the routes: from the tree step's estimate to the
# routed database the band's mean arrival moved earlier against the slices'
# by 14.6 ps in run R1 (band 587.6 to 571.2 ps at SS, slices 564.2 to 562.4
# ps on average) and by 11.4 ps in run E8 (557.6 to 550.7, 566.8 to 571.3),
# which took that time from every path out of a slice into the band. Their
# mean, 13 ps, is the lead. One delay buffer moves the band by about 24 ps,
# so the last one is sized among the delay masters below to the master that
# ends nearest the lead; the loop stops within 4 ps of it. On run E9's
# routes the slice trunk's western branch came out about 47 ps slower than
# estimated instead (runs/E9.rst, section 3.3), so the lead stands on two
# runs and is contradicted by a third.
set clock_band_lead 13e-12
set clock_band_tolerance 4e-12
set clock_trim_masters {}
foreach name {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
              BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
              HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "clock: delay master $name not found"
    }
    lappend clock_trim_masters $master
}
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
estimate_parasitics -placement

proc clock_means {slice_pins} {
    set top {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            if {[[[$pin instance] cell] name] ne "pct_slice"} {
                lappend top [dict get $corners slow]
            }
        }
    }
    set slices {}
    foreach pin $slice_pins {
        set vertex [lindex [[get_pins $pin] vertices] 0]
        dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
            lappend slices [dict get $corners slow]
        }
    }
    if {![llength $top] || [llength $slices] != [llength $slice_pins]} {
        error "clock: no clock arrival at the band registers or the slice pins"
    }
    return [list [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] \
                 [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}]]
}

# The slice's internal latency at the slow corner is the mean clock arrival
# at its registers from its clk pin, written with its view (NAME.mean).
set view [open $::env(ENGINE_SLICE_VIEWS)/pct_slice_ss.mean]
set values {}
foreach line [split [read $view] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    lappend values $line
}
close $view
if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]] || [lindex $values 0] <= 0} {
    error "clock: no mean clock latency in the slice view ($values)"
}
set internal [expr {[lindex $values 0] * 1e-12}]

set slice_pins {}
foreach entry $::slice_clock_pins {
    lappend slice_pins "[lindex $entry 0]/clk"
}

# Band mean less slice mean less the lead, in seconds.
proc clock_band_error {slice_pins internal lead} {
    lassign [clock_means $slice_pins] top_mean slice_pin_mean
    set slice_mean [expr {$slice_pin_mean + $internal}]
    utl::info FLW 952 [format "Band registers %.1f ps, slice registers %.1f ps (band %+.1f ps, lead %.1f)." \
        [expr {$top_mean * 1e12}] [expr {$slice_mean * 1e12}] \
        [expr {($top_mean - $slice_mean) * 1e12}] [expr {$lead * 1e12}]]
    return [expr {$top_mean - $slice_mean - $lead}]
}

set tree_loads {}
foreach iterm [$root_net getITerms] {
    if {[[$iterm getInst] getName] ne "clkbuf_slice_root"} {
        lappend tree_loads $iterm
    }
}
set tree_net $root_net
set slice_net $trunk_root
set slice_loads {}
foreach iterm [$trunk_root getITerms] {
    if {[$iterm isInputSignal]} {
        lappend slice_loads [$iterm getInst]
    }
}
set added 0
set last ""
set error [clock_band_error $slice_pins $internal $clock_band_lead]
while {abs($error) > $clock_band_tolerance && $added < 24} {
    if {$error < 0} {
        set name clkbuf_band_delay$added
        set tree_net [clock_buffer $name $delay_master $tree_net \
            [expr {$port_x + (3 + $added) * $dbu}] $port_y]
        foreach iterm $tree_loads {
            $iterm connect $tree_net
        }
    } else {
        # The band comes later than the slices and the lead: the slice
        # trunk is delayed after its root instead.
        set name clkbuf_slice_delay$added
        set slice_net [clock_buffer $name $delay_master $slice_net \
            [expr {$root_x + (1 + $added) * $dbu}] $port_y]
        foreach inst $slice_loads {
            [$inst findITerm A] connect $slice_net
        }
    }
    incr added
    global_connect
    estimate_parasitics -placement
    set before $error
    set error [clock_band_error $slice_pins $internal $clock_band_lead]
    if {abs($error) <= $clock_band_tolerance || ($before < 0) == ($error < 0)} {
        continue
    }
    # The buffer overshot the lead: size it to the master that ends nearest.
    set inst [$block findInst $name]
    set best [list [expr {abs($error)}] $delay_master]
    foreach master $clock_trim_masters {
        $inst swapMaster $master
        estimate_parasitics -placement
        set trial [clock_band_error $slice_pins $internal $clock_band_lead]
        if {abs($trial) < [lindex $best 0]} {
            set best [list [expr {abs($trial)}] $master]
        }
    }
    $inst swapMaster [lindex $best 1]
    estimate_parasitics -placement
    set error [clock_band_error $slice_pins $internal $clock_band_lead]
    utl::info FLW 955 [format "Delay buffer %s sized to %s, %.1f ps from the lead." \
        $name [[lindex $best 1] getName] [expr {$error * 1e12}]]
    break
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan chain order
# ----------------------------------------------------------------------------
# The chains were stitched by location before the tree, so most neighbours
# sit on different leaves. The derates on the clock paths below their
# divergence cost 3,326 SI pins a hold buffer at the tree stage of run E4.
# Each of the band's chains keeps its ports, flops and length, and is
# stitched again in the order of the finished tree: leaf nets as met on a
# walk from the root, flops by location within a leaf. The chain length is
# unchanged, so the inversion at each scan-out port stays as it was.
proc scan_order_is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_order_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_order_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

# One chain, walked back from its scan-out port: the flops from scan-in to
# scan-out, the net at the first SI, and the pin that carries the chain on
# to the port. That pin is the one nearest the last flop behind buffers
# that drive nothing else, because a buffer shared with logic must stay
# on the old flop.
proc scan_order_trace {in_port out_port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $out_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_order: no net at $out_port"
    }
    set exit $bterm
    set moving 1
    set net [$bterm getNet]
    set flops {}
    while {1} {
        set driver [scan_order_driver $net]
        if {$driver eq "NULL"} {
            set ports {}
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    lappend ports [$port getName]
                }
            }
            if {$ports ne [list $in_port]} {
                error "scan_order: $out_port leads back to [$net getName], not to $in_port"
            }
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            set moving 0
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[scan_order_is_buffer $inst]} {
            if {$moving && [scan_order_loads $net] == 1} {
                set exit [$inst findITerm A]
            } else {
                set moving 0
            }
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_order: $out_port passes [$inst getName] ($master)"
        }
        if {$net eq "NULL"} {
            error "scan_order: $out_port breaks at [$inst getName]"
        }
    }
    if {![llength $flops]} {
        error "scan_order: no flop between $in_port and $out_port"
    }
    set flops [lreverse $flops]
    return [list $flops [[[lindex $flops 0] findITerm SI] getNet] $exit]
}

# Parent of each clock net, and the leaf net of each flop
proc scan_order_tree {net parent} {
    global scan_order_parent scan_order_leaf
    set scan_order_parent([$net getName]) $parent
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set scan_order_leaf([$inst getName]) [$net getName]
            }
            continue
        }
        if {![regexp {^(BUF|HB|INV|ICG)} $master]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                scan_order_tree [$output getNet] [$net getName]
            }
        }
    }
}

proc scan_order_distance {x y points} {
    set best ""
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Depth-first walk below a clock net. The branch holding the flop nearest
# the last one placed comes next, and within a leaf net each flop is
# followed by its nearest neighbour.
proc scan_order_walk {net} {
    global scan_order_children scan_order_flops scan_order_points scan_order_x scan_order_y
    set ordered {}
    set pending {}
    if {[info exists scan_order_children($net)]} {
        set pending $scan_order_children($net)
    }
    if {[info exists scan_order_flops($net)]} {
        lappend pending ""
    }
    while {[llength $pending]} {
        set best ""
        set best_distance ""
        foreach branch $pending {
            set points [expr {$branch eq "" ? $scan_order_flops($net) : $scan_order_points($branch)}]
            set distance [scan_order_distance $scan_order_x $scan_order_y $points]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $branch
                set best_distance $distance
            }
        }
        set pending [lsearch -all -inline -exact -not $pending $best]
        if {$best ne ""} {
            lappend ordered {*}[scan_order_walk $best]
            continue
        }

        set left $scan_order_flops($net)
        while {[llength $left]} {
            set nearest 0
            set nearest_distance ""
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [lindex $left $index] x y
                set distance [expr {abs($x - $scan_order_x) + abs($y - $scan_order_y)}]
                if {$nearest_distance eq "" || $distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $distance
                }
            }
            lassign [lindex $left $nearest] scan_order_x scan_order_y inst
            lappend ordered $inst
            set left [lreplace $left $nearest $nearest]
        }
    }
    return $ordered
}

# Leaf changes and Manhattan length (um) along a chain
proc scan_order_measure {flops} {
    global scan_order_leaf
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set changes 0
    set length 0
    set previous ""
    foreach inst $flops {
        set leaf $scan_order_leaf([$inst getName])
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            lassign $previous previous_leaf previous_x previous_y
            if {$leaf ne $previous_leaf} {
                incr changes
            }
            incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        set previous [list $leaf $x $y]
    }
    return [list $changes [expr {round(double($length) / $dbu)}]]
}

proc scan_order_chains {root_net input_ports output_ports} {
    global scan_order_parent scan_order_leaf scan_order_children scan_order_flops
    global scan_order_points scan_order_x scan_order_y
    set block [ord::get_db_block]
    array unset scan_order_parent
    array unset scan_order_leaf
    scan_order_tree $root_net ""

    set total 0
    foreach in_port $input_ports out_port $output_ports {
        lassign [scan_order_trace $in_port $out_port] flops head exit
        foreach inst $flops {
            if {![info exists scan_order_leaf([$inst getName])]} {
                error "scan_order: [$inst getName] is not clocked from [$root_net getName]"
            }
        }
        incr total [llength $flops]

        # Branches holding this chain's flops
        array unset scan_order_children
        array unset scan_order_flops
        array unset scan_order_points
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set net $scan_order_leaf([$inst getName])
            lappend scan_order_flops($net) [list $x $y $inst]
            while {$net ne ""} {
                set first [expr {![info exists scan_order_points($net)]}]
                lappend scan_order_points($net) [list $x $y]
                set parent $scan_order_parent($net)
                if {$first && $parent ne ""} {
                    lappend scan_order_children($parent) $net
                }
                set net $parent
            }
        }

        # New order from the old first flop
        lassign [[lindex $flops 0] getLocation] scan_order_x scan_order_y
        set ordered [scan_order_walk [$root_net getName]]
        if {[lsort $ordered] ne [lsort $flops]} {
            error "scan_order: the walk lost flops of $out_port"
        }
        lassign [scan_order_measure $flops] changes_before length_before
        lassign [scan_order_measure $ordered] changes_after length_after

        # Stitching
        set released {}
        set previous $head
        foreach inst $ordered {
            set si [$inst findITerm SI]
            if {[$si getNet] ne $previous} {
                lappend released [[$si getNet] getName]
                $si disconnect
                $si connect $previous
            }
            set previous [[$inst findITerm QN] getNet]
        }
        if {[$exit getNet] ne $previous} {
            lappend released [[$exit getNet] getName]
            $exit disconnect
            $exit connect $previous
        }

        # Buffers left without a load
        set removed 0
        foreach name [lsort -unique $released] {
            set net [$block findNet $name]
            while {$net ne "NULL" && [scan_order_loads $net] == 0} {
                set driver [scan_order_driver $net]
                if {$driver eq "NULL" || ![scan_order_is_buffer [$driver getInst]]} {
                    break
                }
                set upstream [[[$driver getInst] findITerm A] getNet]
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $net
                incr removed
                set net $upstream
            }
        }

        utl::info FLW 954 [format "%s: %d flops on %d leaf nets, %d leaf changes before and %d after, %d um before and %d after, %d buffers removed." \
            $out_port [llength $flops] [array size scan_order_flops] $changes_before $changes_after \
            $length_before $length_after $removed]
    }
    return $total
}

set chain_inputs  {}
set chain_outputs {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend chain_inputs  "dft_si\[$chain\]"
    lappend chain_outputs "dft_so\[$chain\]"
}
set stitched [scan_order_chains $root_net $chain_inputs $chain_outputs]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$stitched != $scan_flops} {
    error "clock: the band's chains hold $stitched of its $scan_flops scan flops"
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which only exists once the
# tree is built. The constraints are therefore read again here, ahead of the
# repair that the tree step was told to skip.
read_sdc $::env(ENGINE_SDC)

# Paths from the band into the eastern slices (columns 3) are the longest
# of the engine, and their slack falls most from this estimate to routing:
# the band registers' clock grows later and the long wires slower. On run
# E8's tree, request_bank_out[3] into u_slice3 read +27.4 ps here and -38.1
# ps on the global routes (-65.5 ps), against the slice budget held by the
# flow's views. The repair from here to routing therefore keeps an extra
# setup margin on those slices' clock pins. The flow's stage SDCs carry it
# on; the sign-off, ECO and report sessions read the engine SDC without it.
# The 30 ps is the engine SDC's setup uncertainty, to which 60 ps is added.
set_clock_uncertainty -setup [expr {30 + 60}] [get_pins {u_slice3/clk u_slice7/clk}]

# Port paths. The port budgets count from the register nearest the mean
# clock arrival (at_mean_arrival), and the analysis credits no common clock
# path between that reference and the register at the other end, so the
# 5% derates fall on the whole latency of both. Over the 1,400 registers
# within 2 ps of the mean at SS on run E9's tree, the late arrival at SS
# stands 34 to 41 ps over the mean and the early arrival at FF 20 to 26 ps
# under it, so each session's pick moves a port path by a few ps, and the
# stage SDCs keep this step's pick while the routes move it (2.6 ps at FF
# on run E9's global routes). In run E8 the repair after global route
# ended its own view at +8.0 ps of hold (its margin) and sign-off read
# -1.2 ps on in_data[46] into u_decoder/beat[46]. (The stage reports of
# run E9's trials read port paths 10 to 20 ps worse still, but they had
# picked their reference before any parasitics were loaded; see
# late_sdc.tcl.) From here to routing the repair keeps 15 ps more:
# - hold uncertainty at the registers that the row and result inputs reach
#   with over 100 ps of setup slack (the decoder's beat registers);
# - setup uncertainty at the registers they reach with less (the decoder's
#   control registers);
# - setup and hold at the data output ports, by a second output delay 15 ps
#   later for setup and one 15 ps earlier for hold.
# A first trial moved the inputs' -min delay instead, and the hold buffers
# then went into the decoder's setup-critical logic. Like the margin above,
# the stage SDCs carry these on and the sign-off, ECO and report sessions
# read the engine SDC without them.
set port_hold_clocks {}
set port_setup_clocks {}
foreach endpoint [get_fanout -from [get_ports {in_valid in_data[*] res_ready}] -endpoints_only -flat] {
    if {[get_property $endpoint is_port]} continue
    set setup [get_property $endpoint slack_max]
    if {$setup eq ""} continue
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
    if {$clock_pin eq ""} continue
    if {$setup > 100} {
        lappend port_hold_clocks $clock_pin
    } else {
        lappend port_setup_clocks $clock_pin
    }
}
set port_hold_clocks [lsort -unique $port_hold_clocks]
set port_setup_clocks [lsort -unique $port_setup_clocks]
if {![llength $port_hold_clocks] || ![llength $port_setup_clocks]} {
    error "clock: no register found behind the data input ports"
}
utl::info FLW 956 "Registers behind the data inputs: [llength $port_hold_clocks] keep 15 ps more hold uncertainty, [llength $port_setup_clocks] keep 15 ps more setup uncertainty."
set_clock_uncertainty -hold [expr {8 + 15}] $port_hold_clocks
set_clock_uncertainty -setup [expr {30 + 15}] $port_setup_clocks
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max [expr {$::row_budget + 15}] -add_delay $::row_outputs
set_output_delay {*}$outside -max [expr {$::result_budget + 15}] -add_delay $::result_outputs
set_output_delay {*}$outside -max [expr {$::scan_budget + 15}] -add_delay $::scan_outputs
set_output_delay {*}$outside -min -15 -add_delay $::all_data_outputs
estimate_parasitics -placement

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
