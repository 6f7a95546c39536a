# ============================================================================
# pnr_hooks.tcl : router options that OpenROAD lacks
# ============================================================================

# The tree builder spends skew on data paths unless -max_skew bounds it,
# and copies clock gates where that shortens the tree.
proc clock_tree_options {} {
  list -max_slew $::cts_max_slew -max_skew $::cts_max_skew -no_gate_clones
}

# Nets of ports under case analysis (scan_en, test_mode) keep every load
# unless -case_ports is given, which breaks the fanout limit of 8.
proc repair_design_options {} {
  list -case_ports
}

# Tracks of every layer are moved onto the cells' pin grid.
proc align_track_grid {} {
  align_tracks
}

# Setup, hold, slew and capacitance are repaired on extracted wires, each
# round routed and extracted again, and a round that loses is undone.
proc repair_after_routing {rounds bottom_layer top_layer} {
  set setup_margin [expr {[info exists ::routed_setup_margin] ? $::routed_setup_margin : 0.0}]
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $::repair_hold_margin \
    -extract_args [list -ext_model_file $::routed_rules] \
    -design_args [list -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Nets keep to a range of layers in later routing.
proc keep_nets_below {names layers} {
  set_net_routing -layers $layers {*}$names
}
