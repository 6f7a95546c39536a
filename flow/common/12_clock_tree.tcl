# ============================================================================
# 12_clock_tree.tcl : clock tree of the core clock
# ============================================================================

source flow/common/load.tcl
load_stage_corners 9_repair
read_constraints func

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# A level may narrow the clock nets that get the tree's wider rule
set ndr_options {}
if {[info exists cts_ndr]} {
  set ndr_options [list -apply_ndr $cts_ndr]
}

set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer
clock_tree_synthesis {*}$ndr_options \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  {*}[clock_tree_options]

report_cts -out_file $report_dir/12_clock_tree.cts.rpt

# Macros launch a level of the tree ahead of their capture flops
if {[info exists macro_clock_lift]} {
  lift_macro_clocks $macro_clock_lift
}

detailed_placement
global_connect
check_placement -verbose -report_file_name $report_dir/12_clock_tree.placement.rpt
check_supply_pins

save_stage 12_clock_tree
