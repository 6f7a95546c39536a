# ============================================================================
# fft_engine_shift.sdc : FFT partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set clk_period 50.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift mode: every scan flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Shift mode: reset synchronizers are bypassed, so rst_n reaches every clear
set_case_analysis 1 [get_ports test_mode]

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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set port_budget [expr {0.2 * $clk_period}]

set data_in [get_ports {in_* cfg_* scan_in[*]}]
set_input_delay {*}$outside -max $port_budget $data_in
set_input_delay {*}$outside -min 0.00         $data_in

set data_out [get_ports {pk_* scan_out[*]}]
set_output_delay {*}$outside -max $port_budget $data_out
set_output_delay {*}$outside -min 0.00         $data_out

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous to clk. With the synchronizers bypassed it clears
# every register directly, so its paths are bounded to one shift period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The clears are released between shift cycles, never within one
set_false_path -hold -from [get_ports rst_n]
