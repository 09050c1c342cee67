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

set middle_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]
set root_x   [expr {$port_x + 2 * $dbu}]
set trunk_root   [clock_buffer clkbuf_slice_root $trunk_master $root_net $root_x $port_y]
set trunk_repeat [clock_buffer clkbuf_slice_repeat $trunk_master $trunk_root \
    [expr {($root_x + $middle_x) / 2}] $band_y]
set trunk_middle [clock_buffer clkbuf_slice_middle $trunk_master $trunk_repeat $middle_x $band_y]
set halves [list \
    [clock_buffer clkbuf_slice_west $trunk_master $trunk_middle \
        [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] $band_y] \
    [clock_buffer clkbuf_slice_east $trunk_master $trunk_middle \
        [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}] $band_y]]

foreach column [lsort -integer [dict keys $columns]] x $column_x {
    set half [lindex $halves [expr {$column / 2}]]
    set column_net [clock_buffer clkbuf_slice_column$column $trunk_master $half $x $band_y]
    foreach pin [dict get $columns $column] {
        [lindex $pin 0] connect $column_net
    }
}
global_connect
utl::info FLW 951 "Slice clock trunk built for [llength $::slice_clock_pins] slices."

# ----------------------------------------------------------------------------
# Ungated register delay
# ----------------------------------------------------------------------------
# Without insertion delays the tree builder clocks the gates where it clocks
# the registers, so every gated register comes one gate and one subtree
# later. The subtrees that reach ungated registers only get delay buffers at
# their roots until both kinds are clocked together. (With insertion delays
# on, the builder did not finish the band's register tree in 15 minutes.)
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

# Kinds of sink under a net: gates and ungated registers, with the
# registers' clock pins of each kind.
proc clock_kinds {net} {
    global clock_kind_cache
    set key [$net getName]
    if {[info exists clock_kind_cache($key)]} {
        return $clock_kind_cache($key)
    }
    set gated 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[clock_is_buffer $inst]} {
            set output [clock_output_net $inst]
            if {$output ne "NULL"} {
                lassign [clock_kinds $output] sub_gated sub_registers
                set gated [expr {$gated || $sub_gated}]
                lappend registers {*}$sub_registers
            }
        } elseif {[string match {ICG*} [[$inst getMaster] getName]]} {
            set gated 1
        } elseif {![[$inst getMaster] isBlock]} {
            lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    set clock_kind_cache($key) [list $gated $registers]
    return $clock_kind_cache($key)
}

# On every net of a subtree that reaches gates, the loads that lead to
# ungated registers only (registers, or buffers of register-only subtrees).
proc clock_register_groups {net} {
    set groups {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[clock_is_buffer $inst]} {
            set output [clock_output_net $inst]
            if {$output eq "NULL"} {
                continue
            }
            lassign [clock_kinds $output] gated registers
            if {$gated} {
                lappend groups {*}[clock_register_groups $output]
            } elseif {[llength $registers]} {
                lappend loads $iterm
            }
        } elseif {![string match {ICG*} $master] && ![[$inst getMaster] isBlock]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} {
        lappend groups [list $net $loads]
    }
    return $groups
}

proc clock_group_registers {loads} {
    set registers {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[clock_is_buffer $inst]} {
            lappend registers {*}[lindex [clock_kinds [clock_output_net $inst]] 1]
        } else {
            lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $registers
}

# Mean slow-corner clock arrival of the ungated and of the gated registers
proc clock_group_means {ungated_set} {
    set ungated {}
    set gated {}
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
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $ungated_set $name]} {
                lappend ungated [dict get $corners slow]
            } else {
                lappend gated [dict get $corners slow]
            }
        }
    }
    if {![llength $ungated] || ![llength $gated]} {
        error "clock: no clock arrival at the ungated or the gated registers"
    }
    return [list [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}] \
                 [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]]
}

set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
estimate_parasitics -placement

array unset ::clock_kind_cache
set register_groups [clock_register_groups $root_net]
set ungated_set [dict create]
set delay_points {}
set index 0
foreach group $register_groups {
    lassign $group net loads
    foreach pin [clock_group_registers $loads] {
        dict set ungated_set $pin 1
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    lappend delay_points [list $index $net $loads $x $y]
    incr index
}
if {![dict size $ungated_set]} {
    error "clock: no ungated registers found"
}
utl::info FLW 954 "[dict size $ungated_set] ungated registers in [llength $delay_points] groups."

set added 0
while {1} {
    lassign [clock_group_means $ungated_set] ungated_mean gated_mean
    utl::info FLW 953 [format "Ungated registers %.1f ps, gated registers %.1f ps, %d delay stages." \
        [expr {$ungated_mean * 1e12}] [expr {$gated_mean * 1e12}] $added]
    if {$ungated_mean >= $gated_mean - 8e-12 || $added >= 16} {
        break
    }
    set next {}
    foreach point $delay_points {
        lassign $point index net loads x y
        set delayed [clock_buffer clkbuf_register_delay${added}_$index $delay_master $net $x $y]
        foreach iterm $loads {
            $iterm connect $delayed
        }
        lappend next [list $index $delayed $loads $x $y]
    }
    set delay_points $next
    incr added
    global_connect
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Band tree delay
# ----------------------------------------------------------------------------
# A slice register is clocked at the trunk's arrival plus the slice's
# internal latency, which its Liberty view gives as the mean of its clock
# tree paths. The band's own tree is delayed at its root by buffers until
# its registers come no earlier than that, so both levels share one edge.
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

# The slice's internal latency at the slow corner is the mean of the clock
# tree paths in its view.
set view [open $::env(ENGINE_SLICE_VIEWS)/pct_slice_ss.lib]
set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $view]]
close $view
if {[llength $paths] != 4} {
    error "clock: no clock tree paths in the slice view"
}
set internal [expr {([lindex $paths 1] + [lindex $paths 3]) / 2 * 1e-12}]

set slice_pins {}
foreach entry $::slice_clock_pins {
    lappend slice_pins "[lindex $entry 0]/clk"
}

set tree_loads {}
foreach iterm [$root_net getITerms] {
    if {[[$iterm getInst] getName] ne "clkbuf_slice_root"} {
        lappend tree_loads $iterm
    }
}
set tree_net $root_net
set added 0
while {1} {
    lassign [clock_means $slice_pins] top_mean slice_pin_mean
    set slice_mean [expr {$slice_pin_mean + $internal}]
    utl::info FLW 952 [format "Band registers %.1f ps, slice registers %.1f ps, %d delay buffers." \
        [expr {$top_mean * 1e12}] [expr {$slice_mean * 1e12}] $added]
    if {$top_mean >= $slice_mean - 10e-12 || $added >= 24} {
        break
    }
    set tree_net [clock_buffer clkbuf_band_delay$added $delay_master $tree_net \
        [expr {$port_x + (3 + $added) * $dbu}] $port_y]
    foreach iterm $tree_loads {
        $iterm connect $tree_net
    }
    incr added
    global_connect
    estimate_parasitics -placement
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which only exists once the
# tree is built. The constraints are therefore read again here, ahead of the
# repair that the tree step was told to skip.
read_sdc $::env(ENGINE_SDC)
estimate_parasitics -placement

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
