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
set row_inputs     [get_ports {row_valid row_data[*]}]
set row_outputs    [get_ports row_ready]
set control_inputs [get_ports {rst_n cfg_valid cfg_bank[*] cfg_data[*] ctl_*}]
set result_inputs  [get_ports {res_req res_bank[*]}]
set result_outputs [get_ports {res_valid res_data[*] sta_idle}]
set scan_inputs    [get_ports {dft_se dft_tm dft_si[*]}]
set scan_outputs   [get_ports dft_so[*]]

set all_data_inputs  [concat $row_inputs $control_inputs $result_inputs $scan_inputs]
set all_data_outputs [concat $row_outputs $result_outputs $scan_outputs]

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

set row_budget   [expr {0.65 * $clock_period}]
set other_budget [expr {0.60 * $clock_period}]

# Row port
set_input_delay  {*}$outside -max $row_budget $row_inputs
set_input_delay  {*}$outside -min 0           $row_inputs
set_output_delay {*}$outside -max $row_budget $row_outputs
set_output_delay {*}$outside -min 0           $row_outputs

# Reset, configuration and sequencer controls
set_input_delay  {*}$outside -max $other_budget $control_inputs
set_input_delay  {*}$outside -min 0             $control_inputs

# Result port and status
set_input_delay  {*}$outside -max $other_budget $result_inputs
set_input_delay  {*}$outside -min 0             $result_inputs
set_output_delay {*}$outside -max $other_budget $result_outputs
set_output_delay {*}$outside -min 0             $result_outputs

# Scan
set_input_delay  {*}$outside -max $other_budget $scan_inputs
set_input_delay  {*}$outside -min 0             $scan_inputs
set_output_delay {*}$outside -max $other_budget $scan_outputs
set_output_delay {*}$outside -min 0             $scan_outputs
