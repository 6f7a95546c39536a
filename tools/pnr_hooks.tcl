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
