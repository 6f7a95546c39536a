# ============================================================================
# settings.tcl : layout settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Inputs bounded by set_max_delay alone, with no input delay
set async_inputs {rst_n}

# The core reset synchronizer asserts synchronously, so rst_n reaches the
# data pin of its first stage, and in test mode the bypass takes it
# straight to the partitions' reset pins. The timer cannot bound either
# without an input delay on rst_n.
set async_endpoints {u_core_reset.stage1*/D u_engine_*/rst_n}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline follows from the partitions and the strips, so its width
# over height is only checked.
set core_utilization 0.52

# The outline of release 1.1 is kept. Its strips would be sized one pair
# of rows taller for the cells of the 160 MHz grade, which would move the
# die, so they are held and the starting utilization rises instead.
set strip_height_held 79.38

set die_aspect       1.50
set core_margin      10.08
set site_name        CoreSite

set track_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x    0.48
set track_pitch_y    0.42

set signal_layers    Metal2-TopMetal1

# The channel between the two partitions of a row is the widest one up to
# this limit that keeps the east partition's TopMetal1 supply pins on the
# pitch of the west one's, so that one set of top straps meets both.
set channel_width_max 100.0

# Hold padding on the SRAM inputs is placed with the clock tree, but its
# area is counted in the strips from the floorplan on.
set hold_pad_cell     sg13g2_dlygate4sd3_1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out

# The partitions' chains take bits 0 to 15 in the netlist already
set scan_domains      {clk {16 17 18 19 20} hclk {21}}
set scan_chain_limit  1000
set scan_column_width 60.0
set scan_no_last      {*stage1*}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set partition_master    fft_engine
set bank_master         RM_IHPSG13_1P_256x48_c2_bm_bist
set window_master       RM_IHPSG13_1P_256x16_c2_bm_bist
set macro_master        [list $bank_master $window_master]
set macro_orients_legal {R0 MX MY R180}

# Banks are found by the instance names of the RTL, u_bank_<set><engine>.
# Engines 0 and 1 sit in the north row, 2 and 3 in the south row, and the
# pair of each engine lies under it, set A to the west of set B.
set bank_pattern        {u_bank_([ab])([0-3])\.u_macro}
set window_instance     u_window.u_macro
set partition_instances {
  u_engine_0 north west R0
  u_engine_1 north east R0
  u_engine_2 south west MX
  u_engine_3 south east MX
}

set bank_gap            4.80

# The two bank rows stand apart, because the banks' n-wells break the
# kit's 1.8 um p-well width rule (NW.b1) where the rows abut.
set bank_row_gap        2.00
set macro_halo_pins     4.0
set macro_halo_outer    4.0

# Rows along each bank's pin edge that hold its read capture flops
set capture_rows        4

# Depth at the foot of the south channel left open for the pin buffers
set channel_pin_depth   40.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each group names its edge and its stretch of a span as fractions, west to
# east or south to north. The spine span is the height between the two
# partition rows, the channel span the width between the partitions. The
# clock sits at the middle of the south channel, which is the middle of
# the die.
set pin_layer_vertical   {Metal2 Metal4}
set pin_layer_horizontal {Metal3}
set pin_corner_margin    20.0
set pin_clock            {clk bottom 0.50}
set pin_groups {
  sample  left   0.05 0.95 {smp_* chirp_*}
  result  right  0.05 0.95 {res_*}
  ahb     top    0.02 0.98 {h*}
  control bottom 0.02 0.98 {rst_n scan_en test_mode scan_in* scan_out*}
}
set pin_spans {
  sample  spine
  result  spine
  ahb     channel
  control channel
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The SRAMs' array supply VDDARRAY! is joined to VDD
set supply_nets {
  VDD power  {^VDD$ ^VDD!$ ^VDDARRAY!$}
  VSS ground {^VSS$ ^VSS!$}
}
set rail_width        0.44
set strap_macro_width 2.00
set strap_macro_pitch 12.60

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Below the partition's 0.60, so that the pairing and FIFO logic spreads
# along the east halves of the strips instead of packing where their
# wires then overflowed Metal3
set place_density     0.55

# Clock gates come only from the RTL, scan flops only from the swap
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
}

# The blanking change touches the partition only
set spare_sites {}
set spare_group {}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# A margin of 0.3 ns here took the routed top from -0.210 to -0.445 ns at
# 6.25 ns (runs r28 and r29), with more buffers along the strips
set repair_setup_margin 0.0
set repair_slew_margin  10
set repair_cap_margin   10

# Nets are held to 0.8 ns of slew while the layout is built, against the
# library's 2.5 ns: in run r35 single-size gates (o21ai_1, a22oi_1) drove
# 0.14 to 0.18 pF along the strips at up to 2.7 ns of slew and 2.2 ns of
# delay, inside the library's limit less the margin, so repair left them.
set repair_max_slew     0.8

# Registers whose nets cross the north strip or reach a feed, where
# repair's buffer chains are taken out again (Specification, section 17.4)
set chain_sources {u_result_fifo.read_select*/Q u_result_fifo.res_data*/Q u_feed_stage_*/Q}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The strips hold their flops thinly, so a leaf gathers its sinks from up
# to 120 um and the trunk has a buffer no larger than a buf_8 every 1000 um.
# Leaves of 200 um joined flops on both sides of the window macro, and the
# routed detour slowed their clock edge to 0.20 ns at the typical corner.
set cts_buffers          {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer      sg13g2_buf_8
set cts_cluster_size     8
set cts_cluster_diameter 120.0
set cts_max_skew         0.15
set cts_buffer_distance  1000.0

# Leaves that long reached 0.25 ns of slew at the slow corner, which is
# 0.17 ns at the typical one, where sign-off allows 0.15 ns. At 0.20 ns they
# stay near 0.135 ns there.
set cts_max_slew         0.20

# Only the trunk gets the wider rule for clock nets. Over half the levels
# it took enough of the strips for global routing to strip the rule from
# 191 nets again.
set cts_ndr              root_only

# Macro clock pins one buffer level above their leaves, about 0.2 ns
# ahead of the capture flops (Specification, section 17.4)
set macro_clock_lift     1

# clk pin to a partition clock pin, slow corner
set cts_latency_limit    1.6

# Partition branch
set partition_root_buffer sg13g2_buf_8
set partition_buffers     {sg13g2_buf_4 sg13g2_buf_8}

# Root delay cells, longest first
set root_delay_cells      {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# Earliest and latest sink inside a partition after its clock pin, from the
# timing view of the routed release 1.1 partition, for the reports. The
# root delay of the top tree is sized from the view itself.
set partition_sink_latency {
  slow {1.380 1.577}
  fast {0.553 0.687}
}

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# The banks' data, address and control pins need about 1 ns of hold at the
# slow corner and 0.4 ns at the fast one, so hold is repaired to 0.1 ns.
set repair_hold_margin   0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity kept back from global routing on each layer. The strips carry
# most of their wires east and west, so Metal3 keeps back less than in the
# partition. TopMetal1 is left whole because its straps already take a
# third of it.
set route_adjustments {
  Metal2    0.65
  Metal3    0.30
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.00
}

# The top's nets run up to 1.5 mm along the strips, so repair aims at a
# wider margin than in the partition.
set port_diode_cell   sg13g2_antennanp
set antenna_diode     sg13g2_antennanp
set antenna_margin    30

# A net that repair leaves broken is cut by a buffer beside the failing
# gate. Its input has over twice the gate area of a buf_4, which the long
# wire up to it then needs.
set antenna_buffer    sg13g2_buf_8

set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Nets from the fabric to the east feeds came out at up to 0.55 pF and
# 3.7 ns of slew once extracted, so the routed layout is repaired again.
set routed_repair_rounds 3

# The routed repair extracts at nominal capacitance, but the slow corner is
# timed at 1.12 times it. The result FIFO's read select, buffered across
# 600 um, then met by 0.063 ns in the repair and missed by 0.386 ns once
# extracted for the corner, so the repair aims for this much setup slack.
set routed_setup_margin 0.50

# A net that the router still marks is wired anew under TopMetal1
set marked_top_layer  Metal5
set marked_passes     3

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

set extraction_scale {slow 1.12 typ 1.00 fast 0.88}
