# ============================================================================
# range_top_func.sdc : range processor top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  6.25
set hclk_period 20.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.20 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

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
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Samples and chirp control, west edge, with the back-channel smp_ready
set sample_in [get_ports {smp_valid smp_data[*] chirp_first chirp_down chirp_new}]
set_input_delay  {*}$core_outside -max 2.90 $sample_in
set_input_delay  {*}$core_outside -min 0.00 $sample_in
set_output_delay {*}$core_outside -max 3.60 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.00 [get_ports smp_ready]

# Results, east edge, with the back-channel res_ready
set result_out [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -max 3.60 $result_out
set_output_delay {*}$core_outside -min 0.00 $result_out
set_input_delay  {*}$core_outside -max 2.90 [get_ports res_ready]
set_input_delay  {*}$core_outside -min 0.00 [get_ports res_ready]

# Scan chains 0 to 20 shift on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.2 * $clk_period}]
set_input_delay  {*}$core_outside -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0.00              [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.00              [get_ports $core_scan_out]

# ----------------------------------------------------------------------------
# Fabric clock interfaces
# ----------------------------------------------------------------------------

set fabric_outside [at_mean_arrival hclk]

# AHB-Lite, north edge. hresetn is released synchronously by the bus, so its
# release is timed as an ordinary input of hclk.
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay  {*}$fabric_outside -max 9.00 $ahb_in
set_input_delay  {*}$fabric_outside -min 0.00 $ahb_in
set ahb_out [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$fabric_outside -max 9.00 $ahb_out
set_output_delay {*}$fabric_outside -min 0.00 $ahb_out

# Scan chain 21 shifts on hclk
set fabric_scan_budget [expr {0.2 * $hclk_period}]
set_input_delay  {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[21]}]
set_input_delay  {*}$fabric_outside -min 0.00                [get_ports {scan_in[21]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[21]}]
set_output_delay {*}$fabric_outside -min 0.00                [get_ports {scan_out[21]}]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous to clk and is sampled by the first stage of the core
# reset synchronizer, which asserts and releases on clk edges. The path to
# that stage is bounded to one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Hold into the synchronizer's first stage is meaningless for an async input
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk and hclk are asynchronous. Every crossing goes through a two-stage
# synchronizer or a request/acknowledge hand-over whose data is held while
# the request is pending, so each path is bounded to one core period
# without clock latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold across the crossings is meaningless between unrelated edges
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
