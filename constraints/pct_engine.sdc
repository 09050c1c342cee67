# ============================================================================
# pct_engine.sdc : engine clock, stream budgets and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# ENGINE_MODE is func or shift at sign-off. The flow leaves it unset, so that
# dft_se and dft_tm stay free and shift paths are repaired for hold too.
set engine_mode flow
if {[info exists ::env(ENGINE_MODE)]} {
    set engine_mode $::env(ENGINE_MODE)
}
if {$engine_mode ni {flow func shift}} {
    error "ENGINE_MODE must be func or shift, not $engine_mode"
}

# ============================================================================
# Clock clk
# ============================================================================
set clock_period 1000
if {$engine_mode eq "shift"} {
    set clock_period 10000
}

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
if {$engine_mode eq "func"} {
    # Functional mode: scan enable and test mode are tied low on the chip.
    set_case_analysis 0 [get_ports {dft_se dft_tm}]
}
if {$engine_mode eq "shift"} {
    # Shift mode: scan enable and test mode are held high, so every clock gate is open.
    set_case_analysis 1 [get_ports {dft_se dft_tm}]
}

if {$engine_mode eq "flow"} {
    # Scan enable and test mode change only between shift and capture, both at
    # the 100 MHz shift clock, and never at speed. Their paths therefore get
    # the ten functional cycles of one shift period while the flow leaves them
    # free. Sign-off holds both constant instead. The testbench stops on any
    # change of either that comes sooner than ten cycles after the last one.
    set_multicycle_path -setup 10 -from [get_ports {dft_se dft_tm}]
    set_multicycle_path -hold  9  -from [get_ports {dft_se dft_tm}]

    # Scan data is taken only in shift, at 100 MHz, so its setup also gets
    # ten cycles here while its hold is repaired at the edge it launches.
    set_multicycle_path -setup 10 -from [get_ports dft_si[*]]
    set_multicycle_path -hold  9  -from [get_ports dft_si[*]]
}

if {$engine_mode eq "func"} {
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

# The register files sit inside the slices and are timed there. The slice
# views at this level are characterized at SS and FF, so no instance here
# has a typical-only view and no 10% derate applies.

# ============================================================================
# Ports
# ============================================================================
set row_inputs     [get_ports {in_valid in_data[*]}]
set row_outputs    [get_ports in_ready]
set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set reset_inputs   [get_ports rst_n]
set scan_inputs    [get_ports {dft_se dft_tm dft_si[*]}]
set scan_outputs   [get_ports dft_so[*]]

set all_data_inputs  [concat $row_inputs $result_inputs $reset_inputs $scan_inputs]
set all_data_outputs [concat $row_outputs $result_outputs $scan_outputs]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# ENGINE_IDEAL_DRIVERS is set only where the timing views are written, because
# write_timing_model folds the clock port's driver into every arc.
if {![info exists ::env(ENGINE_IDEAL_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $all_data_inputs
}
set_load 4 $all_data_outputs

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the engine registers once the
# tree is built, and from the ideal clock edge before that.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Flat timing sees the slice registers as well, and would average over them.
# Its script names the reference register from the engine registers alone
# (Ashwell-PCT Engine Flat Timing, section 3.1).
if {[info commands ::flat_engine_reference] ne ""} {
    set outside [::flat_engine_reference clk]
}

set row_budget    [expr {0.45 * $clock_period}]
set result_budget [expr {0.50 * $clock_period}]
set reset_budget  [expr {0.50 * $clock_period}]
set scan_budget   [expr {0.25 * $clock_period}]

# Row stream
set_input_delay  {*}$outside -max $row_budget $row_inputs
set_input_delay  {*}$outside -min 0           $row_inputs
set_output_delay {*}$outside -max $row_budget $row_outputs
set_output_delay {*}$outside -min 0           $row_outputs

# Result stream
set_input_delay  {*}$outside -max $result_budget $result_inputs
set_input_delay  {*}$outside -min 0              $result_inputs
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min 0              $result_outputs

# Reset
set_input_delay  {*}$outside -max $reset_budget $reset_inputs
set_input_delay  {*}$outside -min 0             $reset_inputs

# Scan
# The scan ports sit on the west edge, while the chains of the eastern
# slices and stations end up to 550 um away. A quarter of the period outside
# leaves those wires their time in every mode.
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs
