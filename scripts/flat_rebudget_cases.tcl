# ============================================================================
# flat_rebudget_cases.tcl : made-up flat delays for the boundary table's test
# ============================================================================
# Writes the four session files that flat_rebudget.tcl reads, with every
# slice port group of every instance exactly at its budget (case at_budget),
# or with one delay 1 ps outside it: u_slice3 result_in over its -max
# budget in func at SS (over_max), u_slice5 row_in under its -min budget in
# shift at FF (under_min).
# Usage: tclsh flat_rebudget_cases.tcl BUDGETS CASE OUT_DIR

if {$argc != 3} {
    puts stderr "usage: tclsh flat_rebudget_cases.tcl BUDGETS CASE OUT_DIR"
    exit 1
}
lassign $argv budgets_file case out
source $budgets_file
set cases {
    at_budget {}
    over_max  {func ss u_slice3 result_in max 1.0}
    under_min {shift ff u_slice5 row_in min -1.0}
}
if {![dict exists $cases $case]} {
    puts stderr "flat_rebudget_cases: unknown case $case"
    exit 1
}
lassign [dict get $cases $case] spoil_mode spoil_corner spoil_instance spoil_group spoil_side spoil_step
set budget_set rebudget
set sessions {func ss {max min} shift ss {max min} func ff min shift ff min}
foreach {mode corner sides} $sessions {
    set period [expr {$mode eq "shift" ? 10000 : 1000}]
    file mkdir $out/${mode}_$corner
    set stream [open $out/${mode}_$corner/delays.txt w]
    puts $stream "# mode corner period instance group side delay worst_pin (made up by flat_rebudget_cases.tcl, case $case)"
    foreach instance {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} {
        foreach {group direction patterns} $slice_port_groups {
            lassign [dict get $slice_budget_sets $budget_set $group] max_ps min_ps
            foreach side $sides {
                set delay [expr {$side eq "max" ? $max_ps * $period / 1000.0 : double($min_ps)}]
                if {[list $mode $corner $instance $group $side] eq [list $spoil_mode $spoil_corner $spoil_instance $spoil_group $spoil_side]} {
                    set delay [expr {$delay + $spoil_step}]
                }
                puts $stream [format "%-6s %-5s %5d %-9s %-11s %-4s %9.1f  %s" \
                    $mode $corner $period $instance $group $side $delay $instance/made_up]
            }
        }
    }
    close $stream
}
