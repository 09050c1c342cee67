# ============================================================================
# pct_slice_budgets.tcl : slice port groups and their budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set slice_port_groups {
    row_in      input   {row_valid row_data[*]}
    row_out     output  {row_ready}
    control_in  input   {rst_n cfg_valid cfg_bank[*] cfg_data[*] ctl_*}
    result_in   input   {res_req res_bank[*]}
    result_out  output  {res_valid res_data[*] sta_idle}
    scan_in     input   {dft_se dft_tm dft_si[*]}
    scan_out    output  {dft_so[*]}
}

# ----------------------------------------------------------------------------
# Budget sets
# ----------------------------------------------------------------------------
# Each group has its -max and -min delay in ps, counted from the mean clock
# arrival at the slice registers. The -max value is for the 1000 ps
# functional period and scales with the period in shift. The -min value is
# the same in every mode. Set s5 holds the budgets of runs S5 and E4.
set slice_budget_sets {
    rebudget {
        row_in      {650  -15}
        row_out     {650    0}
        control_in  {735   -5}
        result_in   {500  -15}
        result_out  {630  -20}
        scan_in     {755  -30}
        scan_out    {705   75}
    }
    s5 {
        row_in      {650    0}
        row_out     {650    0}
        control_in  {600    0}
        result_in   {600    0}
        result_out  {600    0}
        scan_in     {600    0}
        scan_out    {600    0}
    }
}
