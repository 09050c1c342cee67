# ============================================================================
# report_clock.tcl : clock insertion delay and skew at SS or FF
# ============================================================================
#
# Usage: CLOCK_DB=<.odb> CLOCK_SDC=<.sdc> CLOCK_LIBS="<extra .lib> ..." \
#        [CLOCK_SPEF=<.spef>] [CLOCK_CORNER=SS|FF] \
#        openroad -exit -no_init scripts/report_clock.tcl
#
# The corner names the kit's Liberty files (SS when unset); CLOCK_LIBS must
# hold the same corner's views of the macros.

proc stop {text} {
    puts "FAIL clock_report $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Every threshold voltage is read, so that a swapped cell still has timing.
foreach name {CLOCK_DB CLOCK_SDC CLOCK_LIBS} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set corner SS
if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)
}
if {$corner ni {SS FF}} {
    stop "corner $corner is neither SS nor FF"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libs {*}$::env(CLOCK_LIBS)
foreach lib $libs {
    if {![file readable $lib]} {
        stop "$lib is missing"
    }
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
foreach file [list $::env(CLOCK_DB) $::env(CLOCK_SDC)] {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}
read_db $::env(CLOCK_DB)

# The port budgets in the SDC count from the mean arrival only when this
# flag is set before it is read.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF [file tail $::env(CLOCK_SPEF)]"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Clock tree present
# ----------------------------------------------------------------------------
# Without a tree the port net drives every sink itself.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    stop "no clk port"
}
set root_sinks [[$clock_port getNet] getITermCount]
if {$root_sinks > 50} {
    stop "clk drives $root_sinks pins directly, so no clock tree is built"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Clock gates are part of the tree, not sinks. Macros (banks, or slices at
# the engine) are counted apart from the registers.
set block_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $block_masters} {
        lappend block_masters [$master getName]
    }
}

set registers {}
set macros {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ni $block_masters && ![string match ICG* $master]} {
        dict set registers [get_full_name $pin] $pin
    }
}
foreach master $block_masters {
    foreach cell [get_cells * -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[sta::is_clock $pin]} {
                dict set macros [get_full_name $pin] $pin
            }
        }
    }
}

# Registers on port paths, those that take a data input or drive an output.
# The clock and the test controls, which reach every scan flop, are left out,
# and so are macros, whose registers sit behind their own clock tree.
set sinks [dict merge $registers $macros]
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in {clk dft_se dft_tm}} {
        continue
    }
    set port
}]
set sink_of_cell {}
dict for {name pin} $sinks {
    dict lappend sink_of_cell [get_full_name [get_cells -of_objects $pin]] $name
}
set input_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[catch {get_full_name [get_cells -of_objects $pin]} cell]} {
        continue
    }
    if {[dict exists $sink_of_cell $cell]} {
        foreach name [dict get $sink_of_cell $cell] {
            if {[dict exists $registers $name]} {
                dict set input_registers $name [dict get $registers $name]
            }
        }
    }
}
set output_registers {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $registers $name]} {
        dict set output_registers $name $pin
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Late arrival of the rising edge at each sink, with the SDC derates.
proc arrivals {pins} {
    set times {}
    dict for {name pin} $pins {
        set time [get_property $pin arrival_max_rise]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            stop "no clock arrival at $name"
        }
        lappend times $time
    }
    return $times
}

puts ""
puts "Clock clk of [$block getName], $corner, propagated, $parasitics"
puts ""
puts [format "%-26s %7s %9s %9s %9s %9s" Sinks Pins "Min ps" "Mean ps" "Max ps" "Skew ps"]
puts [string repeat - 74]
set empty {}
foreach {label pins} [list \
    registers                $registers \
    "macro clock pins"       $macros \
    "input port registers"   $input_registers \
    "output port registers"  $output_registers \
    "all sinks"              $sinks] {
    if {![dict size $pins]} {
        lappend empty $label
        puts [format "%-26s %7d" $label 0]
        continue
    }
    set times [arrivals $pins]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-26s %7d %9.1f %9.1f %9.1f %9.1f" $label [llength $times] $low $mean $high \
        [expr {$high - $low}]]
}
puts ""
if {[llength $empty]} {
    stop "no sinks found for [join $empty {, }]"
}

# Port registers against the mean of all registers
set register_times [arrivals $registers]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set farthest 0.0
foreach time [arrivals [dict merge $input_registers $output_registers]] {
    set farthest [expr {max($farthest, abs($time - $register_mean))}]
}
puts [format "Port registers: at most %.1f ps from the registers' mean of %.1f ps" $farthest $register_mean]
puts "report_clock: done"
