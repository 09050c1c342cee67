# ============================================================================
# report_fanout.tcl : largest-fanout nets and their worst slew
# ============================================================================
#
# Usage: FANOUT_DB=<.odb> FANOUT_SDC=<.sdc> FANOUT_SPEF=<.spef> FANOUT_CORNER=SS|FF \
#        FANOUT_LIBS="<extra .lib> ..." [FANOUT_COUNT=10] openroad -exit -no_init scripts/report_fanout.tcl

proc stop {text} {
    puts "FAIL fanout_report $text"
    exit 1
}

foreach name {FANOUT_DB FANOUT_SDC FANOUT_SPEF FANOUT_CORNER FANOUT_LIBS} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set corner $::env(FANOUT_CORNER)
set count 10
if {[info exists ::env(FANOUT_COUNT)]} {
    set count $::env(FANOUT_COUNT)
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libs {*}$::env(FANOUT_LIBS)
foreach lib $libs {
    if {![file readable $lib]} {
        stop "$lib is missing"
    }
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
foreach file [list $::env(FANOUT_DB) $::env(FANOUT_SDC) $::env(FANOUT_SPEF)] {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}
read_db $::env(FANOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FANOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FANOUT_SPEF)

# ----------------------------------------------------------------------------
# Nets by fanout
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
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
    lappend nets [list $loads [$net getName] $net]
}
if {![llength $nets]} {
    stop "the database has no signal net"
}

puts [format "Largest-fanout nets of %s at %s (slew in ns, limit 0.320)" [$block getName] $corner]
puts [format "%-40s %-32s %-6s %6s %8s  %s" net driver kind loads "slew" "worst load pin"]
foreach entry [lrange [lsort -integer -decreasing -index 0 $nets] 0 [expr {$count - 1}]] {
    lassign $entry loads name net
    set worst -1.0
    set worst_pin -
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [$iterm getName /]]
        if {$pin eq ""} {
            stop "no timing pin for [$iterm getName /]"
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || ![string is double $slew]} {
            stop "no slew at [$iterm getName /]"
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [$iterm getName /]
        }
    }
    set driver -
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName] ([[$iterm getMTerm] getName])"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver "port [$bterm getName]"
        }
    }
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    puts [format "%-40s %-32s %-6s %6d %8.4f  %s" $name $driver $kind $loads [expr {$worst / 1000.0}] $worst_pin]
}
puts "report_fanout: done"
