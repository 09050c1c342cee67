# ============================================================================
# late_inputs.tcl : move a late input to the last gate of its AND chains
# ============================================================================
# Synthesis builds a register's next state as an AND tree without knowing
# that one leaf (the reset, for example) arrives late from outside. Where a
# late input reaches a register's D pin only through a chain of AND gates,
# the chain is rebuilt so that the late input enters the gate that drives D
# and the other leaves keep their tree:
#
#   D = AND(P, a, b) -> AND(c, d) -> AND(e, f)      before: P passes 3 gates
#   D = AND(AND(AND(a, b), c, d), e, f, P)          after:  P passes 1 gate
#
# AND is associative and commutative, so the function of D is unchanged
# (sign-off's equiv check proves the final netlist against the synthesized
# one). Gates of the chain whose output also feeds other logic are copied;
# those left without loads are removed. An endpoint reached by more than
# one chain from the same input is left as it is and reported.
#
# Usage: late_inputs_restructure {rst_n} ; returns the number of endpoints.

namespace eval late_inputs {
    variable and_masters {2 AND2x2 3 AND3x1 4 AND4x1 5 AND5x1}
}

# Number of inputs of an AND gate, or 0 for any other cell.
proc late_inputs::and_width {inst} {
    if {[regexp {^AND([2-5])x[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> n]} {
        return $n
    }
    return 0
}

proc late_inputs::vt {inst} {
    regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt
    return $vt
}

proc late_inputs::output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "late_inputs: [$inst getName] has no output"
}

proc late_inputs::is_register_d {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[regexp {^(SDFH|DFFH|DFFL|ASYNC_DFFH)} $master]
                  && [[$iterm getMTerm] getName] eq "D"}]
}

# Loads of a net: input iterms plus output ports.
proc late_inputs::fanout {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Every chain from net through AND gates to a register D pin, as a list
# {d_iterm {{inst pin} ...}} with the gates in order from the input.
proc late_inputs::chains {net path depth} {
    set found {}
    if {$depth > 8} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register_d $iterm]} {
            if {[llength $path]} {
                lappend found [list $iterm $path]
            }
            continue
        }
        if {[and_width $inst] == 0} {
            continue
        }
        set out [[output_iterm $inst] getNet]
        if {$out eq "NULL"} {
            continue
        }
        set step [list $inst [[$iterm getMTerm] getName]]
        lappend found {*}[chains $out [concat $path [list $step]] [expr {$depth + 1}]]
    }
    return $found
}

proc late_inputs::make_and {block name inputs vt} {
    variable and_masters
    set master_name "[dict get $and_masters [llength $inputs]]_ASAP7_75t_$vt"
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "late_inputs: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach net $inputs pin {A B C D E} {
        if {$net ne ""} {
            [$inst findITerm $pin] connect $net
        }
    }
    set out [odb::dbNet_create $block ${name}_y]
    [$inst findITerm Y] connect $out
    return $out
}

# Inputs of a gate other than the pin on the chain.
proc late_inputs::side_nets {inst chain_pin} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $chain_pin} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc late_inputs::rebuild {block port_net d_iterm path} {
    set base "late_[regsub -all {[^A-Za-z0-9]+} [[$d_iterm getInst] getName] _]"
    set vt [vt [lindex $path end 0]]
    # Reduced chain: each gate without the late input, fed by the reduced
    # output of the gate before it.
    set reduced ""
    set index 0
    foreach step [lrange $path 0 end-1] {
        lassign $step inst pin
        set inputs [side_nets $inst $pin]
        if {$reduced ne ""} {
            lappend inputs $reduced
        }
        if {[llength $inputs] == 1} {
            set reduced [lindex $inputs 0]
        } else {
            set reduced [make_and $block ${base}_$index $inputs $vt]
        }
        incr index
    }
    # Last gate: its side inputs, the reduced chain and the late input.
    lassign [lindex $path end] last_inst last_pin
    set inputs [side_nets $last_inst $last_pin]
    if {$reduced ne ""} {
        lappend inputs $reduced
    }
    if {[llength $inputs] > 4} {
        set inputs [list [make_and $block ${base}_$index $inputs $vt]]
        incr index
    }
    lappend inputs $port_net
    set new_d [make_and $block ${base}_$index $inputs $vt]
    $d_iterm disconnect
    $d_iterm connect $new_d

    # Remove the old gates that no longer drive anything, from the end.
    set removed 0
    foreach step [lreverse $path] {
        set inst [lindex $step 0]
        set out [[output_iterm $inst] getNet]
        if {[fanout $out] > 0} {
            break
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
    }
    return [list [expr {$index + 1}] $removed]
}

proc late_inputs_restructure {ports} {
    set block [ord::get_db_block]
    set endpoints 0
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "late_inputs: no port $port"
        }
        set port_net [$bterm getNet]
        set by_endpoint [dict create]
        foreach chain [late_inputs::chains $port_net {} 0] {
            lassign $chain d_iterm path
            dict lappend by_endpoint [$d_iterm getName /] $chain
        }
        dict for {endpoint chains} $by_endpoint {
            if {[llength $chains] > 1} {
                utl::warn FLW 941 "$port reaches $endpoint through [llength $chains] AND chains; left as it is"
                continue
            }
            lassign [lindex $chains 0] d_iterm path
            if {[llength $path] < 2} {
                continue
            }
            set gates {}
            foreach step $path {
                lappend gates "[[lindex $step 0] getName]/[lindex $step 1]"
            }
            lassign [late_inputs::rebuild $block $port_net $d_iterm $path] made removed
            utl::info FLW 942 [format "%s to %s: %d AND levels to 1 (%s); %d gates made, %d removed" \
                $port $endpoint [llength $path] [join $gates " "] $made $removed]
            incr endpoints
        }
    }
    utl::info FLW 943 "$endpoints endpoints with the late inputs moved to their last gate"
    return $endpoints
}
