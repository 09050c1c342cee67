# ============================================================================
# flat_timing.tcl : engine and slices timed flat at one corner
# ============================================================================

proc fail {message} {
    puts stderr "FLAT FAIL: $message"
    exit 1
}

# Every read runs with its messages captured, and any warning or error fails
# the session. The kit's own Liberty warns about timing groups on output pins
# (1212) in every file, so that one warning alone is let through.
proc checked {label script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        fail "$label: $message"
    }
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line] && ![regexp {^Warning 1212:} $line]} {
            fail "$label: $line"
        }
    }
    return $text
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# ============================================================================
# Inputs
# ============================================================================
foreach name {FLAT_CORNER FLAT_REPORTS FLAT_LIBS FLAT_SLICE_NETLIST FLAT_ENGINE_NETLIST
              FLAT_SLICE_SPEF FLAT_ENGINE_SPEF FLAT_ENGINE_SDC FLAT_SLICE_BUDGETS ENGINE_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode   $::env(ENGINE_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift}} {
    fail "ENGINE_MODE must be func or shift, not $mode"
}

set inputs [list {*}$::env(FLAT_LIBS) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_ENGINE_NETLIST) \
    $::env(FLAT_SLICE_SPEF) $::env(FLAT_ENGINE_SPEF) $::env(FLAT_ENGINE_SDC) $::env(FLAT_SLICE_BUDGETS)]
foreach file $inputs {
    if {![file isfile $file] || ![file readable $file]} {
        fail "missing input $file"
    }
}

# Slice budgets, the set chosen as in the slice SDC
if {[catch {source $::env(FLAT_SLICE_BUDGETS)} message]} {
    fail "$::env(FLAT_SLICE_BUDGETS): $message"
}
set budget_set rebudget
if {[info exists ::env(SLICE_BUDGET_SET)]} {
    set budget_set $::env(SLICE_BUDGET_SET)
}
if {![dict exists $slice_budget_sets $budget_set]} {
    fail "SLICE_BUDGET_SET must be one of [dict keys $slice_budget_sets], not $budget_set"
}
puts "flat timing: slice budget set $budget_set"

set reports $::env(FLAT_REPORTS)
file mkdir $reports

# ============================================================================
# Libraries and netlists
# ============================================================================
foreach lib $::env(FLAT_LIBS) {
    checked "read_liberty $lib" {read_liberty $lib}
}
if {[llength [get_lib_cells -quiet */fakeregfile_128x64]] != 1} {
    fail "fakeregfile_128x64 is not among the Liberty files read"
}

checked "read_verilog $::env(FLAT_SLICE_NETLIST)" {read_verilog $::env(FLAT_SLICE_NETLIST)}
checked "read_verilog $::env(FLAT_ENGINE_NETLIST)" {read_verilog $::env(FLAT_ENGINE_NETLIST)}
checked "link_design pct_engine" {link_design pct_engine}

# Slice instances
set slices {}
for {set index 0} {$index < 8} {incr index} {
    lappend slices u_slice$index
}
foreach slice $slices {
    set cell [get_cells -quiet $slice]
    if {[llength $cell] != 1} {
        fail "instance $slice is missing from pct_engine"
    }
    if {[get_property $cell ref_name] ne "pct_slice" || ![get_property $cell is_hierarchical]} {
        fail "instance $slice is not linked to the pct_slice netlist"
    }
}

# ============================================================================
# Parasitics
# ============================================================================
checked "read_spef $::env(FLAT_ENGINE_SPEF)" {read_spef $::env(FLAT_ENGINE_SPEF)}
foreach slice $slices {
    checked "read_spef -path $slice" {read_spef -path $slice $::env(FLAT_SLICE_SPEF)}
}

# Nets that cross into a slice count as partly annotated until that slice's
# SPEF is read, so both counts must come out zero.
set annotation [checked report_parasitic_annotation {report_parasitic_annotation -report_unannotated}]
set file [open $reports/annotation.rpt w]
puts $file $annotation
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation gave no driver counts"
}

# The tree builder's dummy loads (clkload*) drive no net, so they have
# nothing to annotate. Every other unannotated driver fails the session.
set dangling 0
set listed 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    incr listed
    if {$section ne "unannotated"} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        incr dangling
    }
}
if {$listed != $unannotated + $partial} {
    fail "annotation.rpt lists $listed drivers, not [expr {$unannotated + $partial}]"
}
puts "flat timing: $dangling unannotated drivers without a net left out"
if {$unannotated - $dangling > 0 || $partial > 0} {
    fail "[expr {$unannotated - $dangling}] drivers unannotated and $partial partly annotated (annotation.rpt)"
}

# ============================================================================
# Constraints
# ============================================================================
# The register file has a typical view only, so its arcs take 10% both ways,
# as at the slice level. The engine SDC sets no such derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Engine reference
# The helper at_mean_arrival averages over every register in the session,
# the slice registers among them. The engine SDC calls this proc right after
# it, with the clock, derates and drivers set and no port delay yet, so the
# delays are set once and count from the engine registers alone. The
# registers are ranked as the helper ranks them.
proc flat_engine_reference {clock} {
    global engine
    set engine(mean) 0.0
    set engine(registers) 0
    set engine(reference) none
    set engine(arrival) -
    set engine(all_mean) 0.0
    set engine(all_reference) none
    foreach key [array names ::clock_arrival::chosen $clock,*] {
        set engine(all_reference) [string range $key [string length $clock,] end]
    }

    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        return [list -clock $name]
    }
    set engine(all_mean) [sta::time_sta_ui [lindex [dict values $means] 0]]

    set times {}
    dict for {pin corners} $pins {
        if {![regexp {^u_slice\d/} [sta::get_full_name $pin]]} {
            dict set times $pin [lindex [dict values $corners] 0]
        }
    }
    if {![dict size $times]} {
        error "no engine register is clocked by $name"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]

    set ranked {}
    dict for {pin time} $times {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set arrival [lindex [dict values [dict get $rising $name]] 0]
        lappend ranked [list [expr {abs($arrival - $mean)}] [sta::get_full_name $pin] $pin $arrival]
    }
    if {![llength $ranked]} {
        error "$name reaches every engine register inverted"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin arrival

    set engine(mean) [sta::time_sta_ui $mean]
    set engine(registers) [dict size $times]
    set engine(reference) $label
    set engine(arrival) [format %.1f [sta::time_sta_ui $arrival]]
    return [list -clock $name -reference_pin $pin]
}

# With clock_tree_built set, the SDC propagates the clock before it measures
# the mean arrival for its port budgets. Placed inputs have no tree, and are
# timed with an ideal clock instead.
set ideal_clock [expr {[info exists ::env(FLAT_IDEAL_CLOCK)] && $::env(FLAT_IDEAL_CLOCK) eq "1"}]
set clock_tree_built [expr {!$ideal_clock}]
checked "read_sdc $::env(FLAT_ENGINE_SDC)" {read_sdc $::env(FLAT_ENGINE_SDC)}
if {![info exists engine(reference)]} {
    fail "$::env(FLAT_ENGINE_SDC) never called flat_engine_reference, so its budgets count from every register"
}
if {!$ideal_clock} {
    set_propagated_clock [all_clocks]
}

if {$engine(reference) eq "none"} {
    puts "flat timing: ideal clock, so the engine budgets count from the clock edge"
} else {
    puts [format "flat timing: engine mean clock arrival %.1f ps over %d engine registers, %.1f ps over all registers" \
        $engine(mean) $engine(registers) $engine(all_mean)]
    puts "flat timing: engine SDC reference pin $engine(reference), rising arrival $engine(arrival) ps"
    puts "flat timing: at_mean_arrival over all registers gave $engine(all_reference)"
}

check_setup -verbose > $reports/check_setup.rpt

# ============================================================================
# Slack
# ============================================================================
set setup_wns -
set setup_tns -
set misses {}
if {$corner eq "ss"} {
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap input_pin} -digits 1 > $reports/setup.rpt
    report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -format end -digits 1 > $reports/setup_endpoints.rpt
    set setup_slack [sta::worst_slack -max]
    set setup_wns [format %.1f $setup_slack]
    set setup_tns [format %.1f [sta::total_negative_slack -max]]
    if {$setup_slack < 0} {
        lappend misses "setup WNS $setup_wns ps (setup.rpt)"
    }
}
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin} -digits 1 > $reports/hold.rpt
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/hold_endpoints.rpt
set hold_slack [sta::worst_slack -min]
set hold_wns [format %.1f $hold_slack]
if {$hold_slack < 0} {
    lappend misses "hold WNS $hold_wns ps (hold.rpt)"
}

# ============================================================================
# Mean clock arrival
# ============================================================================
# The mean is taken as the slice SDC takes it: the midpoint of early and late
# latency at each register, without the register files and clock gates. The
# timer still carries net delays to the clock pins of an ideal clock, so an
# ideal clock is given a mean of zero, as in the SDC.
if {[info commands ::clock_arrival::latencies] eq ""} {
    fail "/opt/signoff/sdc.tcl gave no ::clock_arrival::latencies"
}
set latencies [::clock_arrival::latencies {fakeregfile_128x64}]
if {![dict exists $latencies clk]} {
    fail "clk reaches no register"
}
set sums {}
dict for {pin corners} [dict get $latencies clk] {
    set name [sta::get_full_name $pin]
    set owner engine
    if {[regexp {^(u_slice\d)/} $name -> slice]} {
        set owner $slice
    }
    dict lappend sums $owner [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
foreach owner [concat engine $slices] {
    if {![dict exists $sums $owner]} {
        fail "no register of $owner is clocked by clk"
    }
    set values [dict get $sums $owner]
    set mean($owner) [expr {$ideal_clock ? 0.0 : [tcl::mathop::+ {*}$values] / [llength $values]}]
    set registers($owner) [llength $values]
}

# ============================================================================
# Slice boundary
# ============================================================================
# Uncertainty as the timer applied it on the worst path of each side.
proc clock_uncertainty {side} {
    sta::redirect_string_begin
    report_checks -path_delay $side -digits 3
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> value]} {
        fail "no clock uncertainty on the worst $side path"
    }
    return [expr {abs($value)}]
}

# Leaf pins inside the slice on the net of one slice pin: the loads behind
# an input, the driver of an output.
proc inner_pins {slice pin direction} {
    set found {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set leaf [$iterator next]
        if {[get_property $leaf is_hierarchical]} continue
        if {![string match $slice/* [get_full_name $leaf]]} continue
        if {[get_property $leaf direction] eq $direction} {
            lappend found $leaf
        }
    }
    $iterator finish
    return $found
}

# Arrival at an input's loads, or the required time at an output's driver,
# in ps; empty for a pin that no path reaches.
proc pin_time {leaf kind side} {
    set vertex [lindex [$leaf vertices] 0]
    if {$kind eq "arrival"} {
        set path [sta::vertex_worst_arrival_path $vertex $side]
    } else {
        set path [sta::vertex_worst_slack_path $vertex $side]
    }
    if {$path eq "NULL" || $path eq ""} {
        return {}
    }
    set value [$path $kind]
    if {abs($value) > 1e-6} {
        return {}
    }
    return [sta::time_sta_ui $value]
}

set period [get_property [get_clocks clk] period]
set sides min
set uncertainty(min) [clock_uncertainty min]
if {$corner eq "ss"} {
    set sides {max min}
    set uncertainty(max) [clock_uncertainty max]
}

# Budgets of the chosen set. The -max values are for the 1000 ps functional
# period and scale with the period in shift, as in the slice SDC.
set period_scale [expr {$period / 1000.0}]
foreach {group direction patterns} $slice_port_groups {
    lassign [dict get $slice_budget_sets $budget_set $group] max_ps min_ps
    set limit($group,max) [expr {$max_ps * $period_scale}]
    set limit($group,min) $min_ps
}

# Equivalent slice SDC delay and margin against the slice budget, per side:
#   input  max  arrival - mean                       budget - delay
#   output max  mean + period - uncertainty - req    budget - delay
#   input  min  arrival - mean                       delay - budget
#   output min  mean + uncertainty - req             delay - budget
sta::find_requireds
set rows {}
foreach slice $slices {
    foreach {group direction patterns} $slice_port_groups {
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $slice/$pattern]
        }
        if {![llength $pins]} {
            fail "$slice has no pin in group $group ($patterns)"
        }
        set kind [expr {$direction eq "input" ? "arrival" : "required"}]

        foreach side $sides {
            set budget $limit($group,$side)
            set worst {}
            set worst_pin -
            set timed 0
            foreach pin $pins {
                foreach leaf [inner_pins $slice $pin $direction] {
                    set time [pin_time $leaf $kind $side]
                    if {$time eq ""} continue
                    set relative [expr {$time - $mean($slice)}]
                    if {$direction eq "input"} {
                        set delay $relative
                    } elseif {$side eq "max"} {
                        set delay [expr {$period - $uncertainty(max) - $relative}]
                    } else {
                        set delay [expr {$uncertainty(min) - $relative}]
                    }
                    set margin [expr {$side eq "max" ? $budget - $delay : $delay - $budget}]
                    incr timed
                    if {$worst eq "" || $margin < [lindex $worst 2]} {
                        set worst [list $relative $delay $margin]
                        set worst_pin [get_full_name $pin]
                    }
                }
            }
            if {$worst eq ""} {
                lappend rows [list $slice $group $side $timed $worst_pin - - [format %.1f $budget] -]
                continue
            }
            lassign $worst relative delay margin
            lappend rows [list $slice $group $side $timed $worst_pin \
                [format %.1f $relative] [format %.1f $delay] [format %.1f $budget] [format %.1f $margin]]
        }
    }
}

# ============================================================================
# Reports
# ============================================================================
set clocking [expr {$ideal_clock ? "ideal" : "propagated"}]

set file [open $reports/boundary.rpt w]
puts $file "Slice boundary, mode $mode, corner $corner, clock $clocking"
puts $file "Times in ps. Input rows give arrival at the loads inside the slice, output rows the"
puts $file "required time at the driver inside it, both against the mean clock arrival at that"
puts $file "slice's registers. Delay is the equivalent slice SDC delay, limit the slice budget"
puts $file "of set $budget_set."
puts $file ""
puts $file [format "%-9s %12s %9s" instance "mean clock" registers]
foreach owner [concat engine $slices] {
    puts $file [format "%-9s %12.1f %9d" $owner $mean($owner) $registers($owner)]
}
puts $file "Engine SDC reference pin: $engine(reference)"
puts $file [format "Its rising arrival %s, engine mean %.1f, mean of all registers %.1f" \
    $engine(arrival) $engine(mean) $engine(all_mean)]
puts $file [format "Clock uncertainty: hold %.1f%s" $uncertainty(min) \
    [expr {[info exists uncertainty(max)] ? [format ", setup %.1f" $uncertainty(max)] : ""}]]
puts $file ""
puts $file [format "%-9s %-11s %-4s %5s  %-40s %9s %9s %9s %9s" \
    instance group side pins "worst pin" "vs mean" delay limit margin]
foreach row $rows {
    puts $file [format "%-9s %-11s %-4s %5s  %-40s %9s %9s %9s %9s" {*}$row]
}
close $file

# Summary lines
set file [open $reports/slack.txt w]
puts $file [format "%-6s %-3s %-10s %12s %12s %12s" $mode $corner $clocking $setup_wns $setup_tns $hold_wns]
close $file

set file [open $reports/reference.txt w]
puts $file [format "%-6s %-3s %10.1f %9d %10.1f %10s  %s" $mode $corner \
    $engine(mean) $engine(registers) $engine(all_mean) $engine(arrival) $engine(reference)]
close $file

# Equivalent delays of every instance, for the rebudget table
set file [open $reports/delays.txt w]
puts $file "# mode corner period instance group side delay worst_pin"
foreach row $rows {
    lassign $row instance group side timed worst_pin relative delay
    puts $file [format "%-6s %-3s %6.0f %-9s %-11s %-4s %9s  %s" \
        $mode $corner $period $instance $group $side $delay $worst_pin]
}
close $file

# Margin tables
foreach side $sides {
    set file [open $reports/margin_$side.txt w]
    set header [format "%-9s %10s" instance "mean clk"]
    foreach {group direction patterns} $slice_port_groups {
        append header [format " %11s" $group]
    }
    puts $file $header
    foreach slice $slices {
        set line [format "%-9s %10.1f" $slice $mean($slice)]
        foreach row $rows {
            lassign $row instance group row_side
            if {$instance eq $slice && $row_side eq $side} {
                append line [format " %11s" [lindex $row 8]]
            }
        }
        puts $file $line
    }
    close $file
}

puts "flat timing: $mode $corner $clocking, setup WNS $setup_wns TNS $setup_tns, hold WNS $hold_wns"

# ============================================================================
# Verdict
# ============================================================================
# A negative slack fails the session once every report is written, and the
# miss is kept beside them so that make can still write the summary.
if {[llength $misses]} {
    set text "$mode $corner: [join $misses {, }] below zero"
    set file [open $reports/slack_miss.txt w]
    puts $file $text
    close $file
    fail $text
}
