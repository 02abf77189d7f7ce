# ------------------------------------------------------------------
# xcor_part_shift.sdc    Correlator partition, scan shift mode
# ------------------------------------------------------------------

# Times in ps, capacitance in fF.

# ==================================================================
# Clock clk
# ==================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ==================================================================
# Variation
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ==================================================================
# Mode
# ==================================================================

# Scan shift: every scan flop takes its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ==================================================================
# Port environment
# ==================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ==================================================================
# Port budgets
# ==================================================================

# The functional split of 60% outside and 40% inside holds at the
# shift period too, and so do the functional hold budgets, since the
# same tile registers launch.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set boundary_inputs [get_ports {rst_n adc_data* ct_in* ctl_* cfg_threshold* sk_flag* dump_req scan_in*}]
set boundary_outputs [get_ports {ct_out* sk_sum* dump_data* dump_valid scan_out*}]

set_input_delay  {*}$outside -max 6000 $boundary_inputs
set_input_delay  {*}$outside -min    0 [get_ports adc_data*]
set_input_delay  {*}$outside -min   15 [get_ports scan_in*]
set_input_delay  {*}$outside -min   15 [get_ports ct_in*]
set_input_delay  {*}$outside -min   25 [get_ports {sk_flag* cfg_threshold*}]
set_input_delay  {*}$outside -min   40 [get_ports {sk_flag_valid dump_req}]
set_input_delay  {*}$outside -min   60 [get_ports ctl_*]
set_input_delay  {*}$outside -min   90 [get_ports rst_n]
set_output_delay {*}$outside -max 6000 $boundary_outputs
set_output_delay {*}$outside -min    0 $boundary_outputs
