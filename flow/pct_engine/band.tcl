# ============================================================================
# band.tcl : band columns of the top units and slices
# ============================================================================

# The band is read as columns: the top units at the west end (-1), each
# slice with its station at its own column (0 to 3, west to east), and the
# repeater halfway along (1.5). Engine ports are on the west edge.

# Instance name prefixes of each column, from the RTL's instance names.
proc band_prefixes {} {
    set prefixes {}
    foreach unit $::env(ENGINE_WEST_UNITS) {
        lappend prefixes $unit -1
    }
    foreach unit $::env(ENGINE_REPEATER_UNITS) {
        lappend prefixes $unit 1.5
    }
    for {set slice 0} {$slice < 8} {incr slice} {
        lappend prefixes [format $::env(ENGINE_STATION_UNIT) $slice] [expr {$slice % 4}]
        lappend prefixes u_slice$slice [expr {$slice % 4}]
    }
    return $prefixes
}

# Hierarchical names carry escaped brackets in the database.
proc band_plain_name {name} {
    return [string map {\\ ""} $name]
}

# The unit of an instance is the longest prefix that holds it, so that a
# unit nested in another (the stations in the distributor) is its own.
proc band_unit {name prefixes} {
    set name [band_plain_name $name]
    set found ""
    foreach {prefix column} $prefixes {
        if {($name eq $prefix || [string first "$prefix/" $name] == 0) &&
            [string length $prefix] > [string length $found]} {
            set found $prefix
        }
    }
    return $found
}

proc band_column {name prefixes} {
    set unit [band_unit $name $prefixes]
    if {$unit eq ""} {
        return ""
    }
    return [dict get $prefixes $unit]
}

# Instances of one unit. The units are sorted once for each session, after
# the flops have been swapped.
proc band_unit_insts {prefix} {
    if {![info exists ::band_units]} {
        set prefixes [band_prefixes]
        set ::band_units [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict lappend ::band_units [band_unit [$inst getName] $prefixes] $inst
        }
    }
    if {![dict exists $::band_units $prefix]} {
        return {}
    }
    return [dict get $::band_units $prefix]
}

# Nets across each cut between neighbouring columns, from the netlist alone.
# Cells outside the named units are left out, since they follow their nets.
# A buffer that synthesis put on a port of a unit takes the column of its
# driver, because it is placed beside the loads it repeats to.
proc band_crossings {} {
    set prefixes [band_prefixes]
    set columns [dict create]
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            continue
        }
        set column [band_column [$inst getName] $prefixes]
        if {$column ne ""} {
            dict set columns $inst $column
        }
    }
    foreach inst $buffers {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach source [[$iterm getNet] getITerms] {
                if {[$source isOutputSignal] && [dict exists $columns [$source getInst]]} {
                    dict set columns $inst [dict get $columns [$source getInst]]
                }
            }
        }
    }

    set cuts {-0.5 0.5 1.25 1.75 2.5}
    set counts [dict create]
    foreach cut $cuts {
        dict set counts $cut 0
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set seen {}
        if {[llength [$net getBTerms]]} {
            lappend seen -1
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $columns $inst]} {
                lappend seen [dict get $columns $inst]
            }
        }
        if {[llength $seen] < 2} {
            continue
        }
        set low  [tcl::mathfunc::min {*}$seen]
        set high [tcl::mathfunc::max {*}$seen]
        foreach cut $cuts {
            if {$low < $cut && $cut < $high} {
                dict incr counts $cut
            }
        }
    }
    return $counts
}
