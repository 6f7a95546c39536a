# ============================================================================
# settings.tcl : layout settings of the FFT partition
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Inputs bounded by set_max_delay alone, with no input delay
set async_inputs {rst_n}

# The reset synchronizer asserts synchronously, so rst_n reaches the data
# pin of its first stage. In shift mode, where rst_n has no input delay,
# the timer cannot bound that pin.
set async_endpoints {u_reset_sync.stage1*/D}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Width over height of the core. Four partitions in two rows around the
# 430 um spine then give a top outline near 1.5:1 with its long side north.
set core_aspect      1.85
set core_utilization 0.52

# The core keeps the outline that the first layout's cell area gave at 52%,
# because the top's floorplan is built around it
set core_size        {1305.60 706.86}
set core_margin      7.56
set site_name        CoreSite

set track_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x    0.48
set track_pitch_y    0.42

set signal_layers    Metal2-Metal5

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

# Chains of each clock domain, by the clock's port
set scan_domains      {clk {0 1 2 3}}
set scan_chain_limit  1000
set scan_column_width 60.0

# A chain must never end on the first stage of a synchronizer, whose output
# would then be sampled by the scan output's capture flop unsynchronized.
set scan_no_last      {*stage1*}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_master        RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_orients_legal {R0 MX MY R180}

# The two delay lines are stacked against the north edge, the upper one R0
# and the lower one MX, so that both pin edges face one channel. The channel
# holds the read capture flops, the write staging and the first butterflies.
set macro_channel       90.0
set macro_halo_outer    10.0
set macro_halo_pins     4.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin is on the south edge, which faces the spine. Each group
# names its edge and its stretch of that edge as fractions, west to east or
# south to north. The clock sits at the middle.
set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3
set pin_corner_margin    20.0
set pin_clock            {clk bottom 0.50}
set pin_groups {
  sample  bottom 0.04 0.36 {in_valid in_first in_last in_pixel* in_down in_re* in_im* in_coef*}
  config  bottom 0.36 0.47 {cfg_threshold* cfg_mirror cfg_spare*}
  control bottom 0.47 0.53 {rst_n scan_en test_mode scan_in* scan_out*}
  report  bottom 0.53 0.96 {pk_valid pk_pixel* pk_down pk_count* pk_bin0* pk_mag0* pk_bin1* pk_mag1*}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The macros' array supply VDDARRAY! is joined to VDD
set supply_nets {
  VDD power  {^VDD$ ^VDD!$ ^VDDARRAY!$}
  VSS ground {^VSS$ ^VSS!$}
}
set rail_width        0.44
set strap_top_width   2.20
set strap_top_pitch   50.40
set strap_top_offset  10.08
set strap_macro_width 2.00
set strap_macro_pitch 12.60

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.60

# Clock gates come only from the RTL, scan flops only from the swap
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
}

# Groups of spare gates for a later metal change, at fractions of the core
# clear of the macros
set spare_sites {
  {0.17 0.20} {0.50 0.20} {0.83 0.20}
  {0.12 0.75} {0.50 0.42} {0.88 0.75}
}
set spare_group {
  sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_and2_2 sg13g2_or2_2
  sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_mux2_2
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set repair_setup_margin 0.0
set repair_slew_margin  10
set repair_cap_margin   10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets as well, so leaf clusters
# take at most 8 sinks.
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60.0
set cts_max_slew         0.25
set cts_max_skew         0.15

# The buffer distance only adds repeaters to the trunks here. At 151 um
# (the least allowed) the slow-corner latency grew from 1.35 to 2.9 ns and
# at 300 um to 1.69 ns, while at 600 um the tree equals an unbounded one.
set cts_buffer_distance  600.0

# Macro clock pins one buffer level above their leaves, about 0.2 ns
# ahead of the capture flops (Specification, section 17.4)
set macro_clock_lift     1

# Partition clock pin to any sink, slow corner
set cts_latency_limit    2.0

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# The SRAMs' data and address pins need about 1 ns of hold at the slow
# corner, and sign-off extracts wires that the estimate misses, so hold is
# repaired to 0.1 ns at both corners.
set repair_hold_margin   0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity kept back from global routing on each layer. Metal2 holds the
# cells' pin access and is kept least full, which shortens detailed routing.
set route_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}

# The top's wires to the input pins end on gates it cannot see, so each
# input carries a diode of its own beside the pin.
set port_diode_cell   sg13g2_antennanp
set antenna_diode     sg13g2_antennanp
set antenna_margin    10

# Only plain fill cells, since decap cells break Metal1 spacing (M1.b)
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Timing is repaired again on the routed and extracted layout, at the slow
# corner's capacitance: at 6.25 ns the placement estimate left a twiddle
# sum 0.060 ns short once routed (run r35).
set routed_repair_rounds 3

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one model, so the slow and fast files
# take its capacitance 12% higher and lower.
set extraction_scale {slow 1.12 typ 1.00 fast 0.88}
