# ============================================================================
# pct_slice.sdc : slice clock, port budgets and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# SLICE_MODE is func or shift at sign-off. The flow leaves it unset, so that
# dft_se and dft_tm stay free and shift paths are repaired for hold too.
set slice_mode flow
if {[info exists ::env(SLICE_MODE)]} {
    set slice_mode $::env(SLICE_MODE)
}
if {$slice_mode ni {flow func shift}} {
    error "SLICE_MODE must be func or shift, not $slice_mode"
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set clock_period 1000
if {$slice_mode eq "shift"} {
    set clock_period 10000
}

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
if {$slice_mode eq "func"} {
    # Functional mode: scan enable and test mode are tied low by the engine.
    set_case_analysis 0 [get_ports {dft_se dft_tm}]
}
if {$slice_mode eq "shift"} {
    # Shift mode: scan enable and test mode are held high, so every clock gate is open.
    set_case_analysis 1 [get_ports {dft_se dft_tm}]
}

if {$slice_mode eq "flow"} {
    # Scan enable and test mode change only between shift and capture, both at
    # the 100 MHz shift clock, and never at speed. Their paths therefore get
    # the ten functional cycles of one shift period while the flow leaves them
    # free. Sign-off holds both constant instead.
    set_multicycle_path -setup 10 -from [get_ports {dft_se dft_tm}]
    set_multicycle_path -hold  9  -from [get_ports {dft_se dft_tm}]

    # Scan data is taken only in shift, at 100 MHz, so its setup also gets
    # ten cycles here while its hold is repaired at the edge it launches.
    set_multicycle_path -setup 10 -from [get_ports dft_si[*]]
    set_multicycle_path -hold  9  -from [get_ports dft_si[*]]
}

if {$slice_mode eq "func"} {
    # With dft_se held at 0 every scan flop takes D, so the scan inputs
    # change no register in this mode and any setup bound is safe. They get
    # the ten cycles of one shift period, as in the flow, which keeps them
    # bounded (a false path would make them asynchronous inputs); their hold
    # is kept at the edge that launches them.
    set_multicycle_path -setup 10 -from [get_ports dft_si[*]]
    set_multicycle_path -hold  9  -from [get_ports dft_si[*]]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has a typical view only, so its arcs take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# The flow reads a copy of this file from its results folder, so it names
# the budget file by SLICE_BUDGETS.
set budget_file [file join [file dirname [info script]] pct_slice_budgets.tcl]
if {[info exists ::env(SLICE_BUDGETS)]} {
    set budget_file $::env(SLICE_BUDGETS)
}
source $budget_file

set budget_set rebudget
if {[info exists ::env(SLICE_BUDGET_SET)]} {
    set budget_set $::env(SLICE_BUDGET_SET)
}
if {![dict exists $slice_budget_sets $budget_set]} {
    error "SLICE_BUDGET_SET must be one of [dict keys $slice_budget_sets], not $budget_set"
}

set all_data_inputs  {}
set all_data_outputs {}
foreach {group direction patterns} $slice_port_groups {
    set ports($group) [get_ports $patterns]
    if {$direction eq "input"} {
        lappend all_data_inputs {*}$ports($group)
    } else {
        lappend all_data_outputs {*}$ports($group)
    }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# SLICE_IDEAL_DRIVERS is set only where the timing views are written, because
# write_timing_model folds the clock port's driver into every arc.
if {![info exists ::env(SLICE_IDEAL_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $all_data_inputs
}
set_load 4 $all_data_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the slice registers once the
# tree is built, and from the ideal clock edge before that.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set period_scale [expr {$clock_period / 1000.0}]
foreach {group direction patterns} $slice_port_groups {
    lassign [dict get $slice_budget_sets $budget_set $group] max_delay min_delay
    set max_delay [expr {$max_delay * $period_scale}]
    if {$direction eq "input"} {
        set_input_delay  {*}$outside -max $max_delay $ports($group)
        set_input_delay  {*}$outside -min $min_delay $ports($group)
    } else {
        set_output_delay {*}$outside -max $max_delay $ports($group)
        set_output_delay {*}$outside -min $min_delay $ports($group)
    }
}
