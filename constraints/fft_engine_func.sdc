# ============================================================================
# fft_engine_func.sdc : FFT partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set clk_period 6.25

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode: scan shift is off and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Functional mode: reset synchronizers are in the path, not bypassed
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered next to its pin. The top keeps 4.4 ns for its
# side of each boundary path, 70% of the period at 160 MHz, and the
# partition gets the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set sample_in [get_ports {in_valid in_first in_last in_pixel[*] in_down in_re[*] in_im[*] in_coef[*]}]
set_input_delay {*}$outside -max 4.40 $sample_in
set_input_delay {*}$outside -min 0.10 $sample_in

set config_in [get_ports {cfg_threshold[*] cfg_mirror cfg_spare[*]}]
set_input_delay {*}$outside -max 4.40 $config_in
set_input_delay {*}$outside -min 0.10 $config_in

set report_out [get_ports {pk_valid pk_pixel[*] pk_down pk_count[*] pk_bin0[*] pk_mag0[*] pk_bin1[*] pk_mag1[*]}]
set_output_delay {*}$outside -max 4.40 $report_out
set_output_delay {*}$outside -min 0.00 $report_out

set scan_budget [expr {0.2 * $clk_period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.00         [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.00         [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n comes from the top's synchronized core reset and is sampled again,
# assertion included, by the partition's synchronizer, so it has the budget
# of the sample inputs
set_input_delay {*}$outside -max 4.40 [get_ports rst_n]
set_input_delay {*}$outside -min 0.10 [get_ports rst_n]
