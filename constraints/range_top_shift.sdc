# ============================================================================
# range_top_shift.sdc : range processor top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  50.0
set hclk_period 50.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.20 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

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
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set core_budget  [expr {0.2 * $clk_period}]

set core_in [get_ports {smp_valid smp_data[*] chirp_first chirp_down chirp_new res_ready}]
set core_out [get_ports {smp_ready res_valid res_data[*]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max $core_budget $core_in
set_input_delay  {*}$core_outside -min 0.00         $core_in
set_input_delay  {*}$core_outside -max $core_budget [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0.00         [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_budget $core_out
set_output_delay {*}$core_outside -min 0.00         $core_out
set_output_delay {*}$core_outside -max $core_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.00         [get_ports $core_scan_out]

# ----------------------------------------------------------------------------
# Fabric clock interfaces
# ----------------------------------------------------------------------------

set fabric_outside [at_mean_arrival hclk]
set fabric_budget  [expr {0.2 * $hclk_period}]

set fabric_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[21]}]
set fabric_out [get_ports {hreadyout hrdata[*] hresp scan_out[21]}]
set_input_delay  {*}$fabric_outside -max $fabric_budget $fabric_in
set_input_delay  {*}$fabric_outside -min 0.00           $fabric_in
set_output_delay {*}$fabric_outside -max $fabric_budget $fabric_out
set_output_delay {*}$fabric_outside -min 0.00           $fabric_out

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous to clk. With the synchronizers bypassed it clears
# every core register directly, so its paths are bounded to one shift period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The clears are released between shift cycles, never within one
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk and hclk stay asynchronous in shift mode and no chain crosses between
# them. Functional crossing paths are bounded to one shift period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold across the crossings is meaningless between unrelated edges
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
