# ============================================================================
# flat_rebudget.tcl : worst slice port delays of flat timing
# ============================================================================

proc fail {message} {
    puts stderr "FLAT FAIL: $message"
    exit 1
}

if {$argc != 2} {
    fail "usage: tclsh flat_rebudget.tcl BUDGETS TIMING_DIR"
}
lassign $argv budgets_file timing

if {[catch {source $budgets_file} message]} {
    fail "$budgets_file: $message"
}
set budget_set rebudget
if {[info exists ::env(SLICE_BUDGET_SET)]} {
    set budget_set $::env(SLICE_BUDGET_SET)
}
if {![dict exists $slice_budget_sets $budget_set]} {
    fail "SLICE_BUDGET_SET must be one of [dict keys $slice_budget_sets], not $budget_set"
}

# ============================================================================
# Session delays
# ============================================================================
# Every session must list each instance, group and side it times exactly
# once, so a short or mixed-up file fails here rather than thin the table.
set sessions {func ss {max min} shift ss {max min} func ff min shift ff min}
set instances {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set rows {}
foreach {mode corner sides} $sessions {
    set path $timing/${mode}_$corner/delays.txt
    if {![file readable $path]} {
        fail "missing $path"
    }
    set stream [open $path]
    set count 0
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        if {[string match "#*" $line]} continue
        if {[llength $line] != 8} {
            fail "$path, line $number: unparsed line: $line"
        }
        lassign $line row_mode row_corner period instance group side delay pin
        if {$row_mode ne $mode || $row_corner ne $corner} {
            fail "$path, line $number: $row_mode $row_corner in the file of $mode $corner"
        }
        if {$instance ni $instances || $side ni $sides || ![dict exists $slice_budget_sets $budget_set $group]} {
            fail "$path, line $number: unknown instance, group or side: $line"
        }
        if {![string is double -strict $period] || $period <= 0} {
            fail "$path, line $number: period $period is not a positive number"
        }
        if {$delay ne "-" && ![string is double -strict $delay]} {
            fail "$path, line $number: delay $delay is not a number"
        }
        if {[info exists seen($mode,$corner,$instance,$group,$side)]} {
            fail "$path, line $number: $instance $group $side given twice"
        }
        set seen($mode,$corner,$instance,$group,$side) 1
        incr count
        if {$delay ne "-"} {
            lappend rows [list $mode $corner $instance $group $side $delay $pin $period]
        }
    }
    close $stream
    set expected [expr {[llength $instances] * [dict size [dict get $slice_budget_sets $budget_set]] * [llength $sides]}]
    if {$count != $expected} {
        fail "$path has $count rows, not $expected"
    }
}

# ============================================================================
# Worst delay per group
# ============================================================================
# The max side is set by func at SS. Shift at SS is given apart because its
# budgets scale with its tenfold period. The min side takes every session.
set scopes {
    max {func}        {ss}
    max {shift}       {ss}
    min {func shift}  {ss ff}
}

puts "Worst equivalent slice SDC delays over u_slice0 to u_slice7 (ps), budget set $budget_set"
puts "Margin is budget - delay on the max side and delay - budget on the min side."
puts ""
puts [format "%-11s %-4s %9s  %-9s %-6s %-3s %9s %9s  %s" \
    group side delay instance mode cor budget margin "worst pin"]
set misses {}
foreach {group direction patterns} $slice_port_groups {
    lassign [dict get $slice_budget_sets $budget_set $group] max_ps min_ps
    foreach {side modes corners} $scopes {
        set worst {}
        foreach row $rows {
            lassign $row mode corner instance row_group row_side delay
            if {$row_group ne $group || $row_side ne $side || $mode ni $modes || $corner ni $corners} continue
            if {$worst eq "" || ($side eq "max" ? $delay > [lindex $worst 5] : $delay < [lindex $worst 5])} {
                set worst $row
            }
        }
        if {$worst eq ""} {
            fail "no timed pin of $group on the $side side in $modes at $corners"
        }
        lassign $worst mode corner instance row_group row_side delay pin period
        if {$side eq "max"} {
            set budget [expr {$max_ps * $period / 1000.0}]
            set margin [expr {$budget - $delay}]
        } else {
            set budget $min_ps
            set margin [expr {$delay - $budget}]
        }
        puts [format "%-11s %-4s %9.1f  %-9s %-6s %-3s %9.1f %9.1f  %s" \
            $group $side $delay $instance $mode $corner $budget $margin $pin]
        if {$margin < 0} {
            lappend misses [format "%s %s (%s, %s at %s): margin %.1f ps" $group $side $instance $mode $corner $margin]
        }
    }
}

# ============================================================================
# Verdict
# ============================================================================
# The slice is closed on these budgets, so a placement that takes more than
# its budget, or gives less than its -min, is a miss of the assembled design.
puts ""
if {[llength $misses]} {
    puts "Outside the budget set $budget_set: [llength $misses] group sides"
    foreach miss $misses {
        puts "  $miss"
    }
    flush stdout
    fail "[llength $misses] slice port group sides outside the budget set $budget_set: [join $misses {; }]"
}
puts "Every slice port group is within the budget set $budget_set in all eight placements."
