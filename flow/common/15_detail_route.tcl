# ============================================================================
# 15_detail_route.tcl : detailed routes and antenna repair
# ============================================================================

source flow/common/load.tcl
load_stage_corners 14_global_route
set ::clock_tree_built 1
read_constraints func

set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $report_dir/15_detail_route.drc.rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes of each round are placed and routed again, for three rounds at most
for {set round 1} {$round <= 4} {incr round} {
  set violations [check_antennas -report_file $report_dir/15_detail_route.antenna.rpt]
  puts "antenna check, round $round: $violations nets"
  if {!$violations} {
    break
  }
  if {$round == 4} {
    error "$violations nets break the antenna rules after three rounds of repair"
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $report_dir/15_detail_route.drc.rpt \
    -verbose 1
}

check_placement -verbose -report_file_name $report_dir/15_detail_route.placement.rpt
check_supply_pins

save_stage 15_detail_route
