# ============================================================================
# scan.tcl : scan flop swap and location-based chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. The
# scan pins are left open here and connected by scan_stitch_chains.
proc scan_swap_flops {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "scan_swap_flops: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
        }

        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }

        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        incr swapped
    }

    set remaining [scan_plain_flops]
    if {[llength $remaining]} {
        error "scan_swap_flops: flops without a scan twin: [lrange $remaining 0 9]"
    }
    utl::info FLW 901 "Swapped $swapped flops to SDFH."
    return $swapped
}

# Flops that stay outside the chains, by master name.
proc scan_plain_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------
proc scan_is_buffer {inst} {
    return [string match BUFx* [[$inst getMaster] getName]]
}

proc scan_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The net that a scan input feeds: behind the port buffer where there is one.
proc scan_input_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan: no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
        return $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
        set buffered [[scan_output_iterm [[lindex $loads 0] getInst]] getNet]
        if {$buffered ne "NULL"} {
            return $buffered
        }
    }
    return $net
}

# Drive a scan output from the chain's last net. The tie cell that held the
# port low in the RTL is removed, and a port buffer is kept or added.
proc scan_drive_output {port_name source_net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan: no port $port_name"
    }
    set sink $bterm
    set old_net [$bterm getNet]

    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [scan_is_buffer $inst]} {
                set sink [scan_input_iterm $inst]
                set old_net [$sink getNet]
                break
            }
        }
    }

    $sink disconnect
    if {$sink eq $bterm} {
        # No port buffer was left on a tied output, so one is added at the
        # pin. The chain's last flop also drives functional logic, and a
        # port must never meet that logic without a buffer between.
        set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
        set buffer [odb::dbInst_create $block $master scan_port_buffer_[regsub -all {[^A-Za-z0-9]+} $port_name _]]
        set port_net [odb::dbNet_create $block scan_port_net_[regsub -all {[^A-Za-z0-9]+} $port_name _]]
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm Y] connect $port_net
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        set source_net $port_net
    }
    $sink connect $source_net

    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIELO* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Flops are split by x into equal strips, one for each chain. Each strip is
# walked in an even number of columns, up one and down the next, so that
# every chain starts and ends at the south edge where its ports are.
proc scan_chain_order {flops chain_count column_width} {
    set by_x {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend by_x [list $x $y $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]

    set total [llength $by_x]
    set chains {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {($chain * $total) / $chain_count}]
        set last  [expr {(($chain + 1) * $total) / $chain_count - 1}]
        set strip [lrange $by_x $first $last]
        if {![llength $strip]} {
            lappend chains {}
            continue
        }

        set x_low  [lindex $strip 0 0]
        set x_high [lindex $strip end 0]
        set width  [expr {max(1, $x_high - $x_low)}]
        set columns [expr {2 * max(1, round($width / (2.0 * $column_width * $dbu)))}]

        set keyed {}
        foreach entry $strip {
            lassign $entry x y inst
            set column [expr {min($columns - 1, int(double($x - $x_low) * $columns / ($width + 1)))}]
            set height [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $column $height $inst]
        }
        set ordered {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [lindex $entry 2]
        }
        lappend chains $ordered
    }
    return $chains
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has only QN, so each stage inverts: a chain shifts out its data
# inverted once for every flop it passes.
proc scan_stitch_chains {enable_port input_ports output_ports {column_width 10.0}} {
    set block [ord::get_db_block]
    set flops [scan_flops]
    if {![llength $flops]} {
        error "scan_stitch_chains: no scan flops"
    }
    set chain_count [llength $input_ports]
    if {[llength $output_ports] != $chain_count} {
        error "scan_stitch_chains: [llength $input_ports] inputs but [llength $output_ports] outputs"
    }

    set enable_net [scan_input_net $enable_port]
    foreach inst $flops {
        [$inst findITerm SE] connect $enable_net
    }

    set chains [scan_chain_order $flops $chain_count $column_width]
    set lengths {}
    foreach chain $chains in_port $input_ports out_port $output_ports {
        set previous [scan_input_net $in_port]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
                $output connect $previous
            }
        }
        scan_drive_output $out_port $previous
        lappend lengths [llength $chain]
    }
    utl::info FLW 902 "Stitched [llength $flops] flops into chains of [join $lengths {, }] (inverting)."
    return $chains
}
