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
# Repair on extracted routes
# ----------------------------------------------------------------------------

# A level whose long nets break the slew and capacitance limits once their
# wires are extracted repairs them here, rerouting and extracting anew in
# each round.
if {[info exists routed_repair_rounds]} {
  set ::routed_rules [scaled_rules $::env(PLATFORM_DIR)/rcx_patterns.rules \
    [dict get $extraction_scale slow] $layout_dir/15_detail_route.slow.rules]
  repair_after_routing $routed_repair_rounds $bottom_layer $top_layer
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes and bridges of each round are placed and routed again, for three
# rounds at most
for {set round 1} {$round <= 4} {incr round} {
  set violations [check_antennas -report_file $report_dir/15_detail_route.antenna.rpt]
  puts "antenna check, round $round: $violations nets"
  if {!$violations} {
    break
  }
  if {$round == 4} {
    error "$violations nets break the antenna rules after three rounds of repair"
  }

  if {$round < 3 || ![info exists antenna_buffer]} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
  } else {
    # Nets that two rounds of diodes and bridges left broken are cut by a
    # buffer beside each gate that still fails, which then sees only the
    # short wire from the buffer.
    set failing {}
    set channel [open $report_dir/15_detail_route.antenna.rpt]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
        continue
      }
      if {[string match *VIOLATED* $line] && $pin_name ni $failing} {
        lappend failing $pin_name
      }
    }
    close $channel

    set block  [ord::get_db_block]
    set buffer [[ord::get_db] findMaster $antenna_buffer]
    global_route -start_incremental
    set count 0
    foreach pin_name $failing {
      set split [string last / $pin_name]
      set inst  [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
      set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
      set net   [$iterm getNet]
      set cut   [odb::dbInst_create $block $buffer antenna_buffer_$count]
      set short [odb::dbNet_create $block antenna_net_$count]
      $iterm disconnect
      $iterm connect $short
      [$cut findITerm A] connect $net
      [$cut findITerm X] connect $short
      set box [$iterm getBBox]
      $cut setLocation [$box xMin] [$box yMin]
      $cut setPlacementStatus PLACED
      incr count
    }
    puts "antenna buffers: $count"
    detailed_placement
    global_route -end_incremental
  }

  global_connect
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $report_dir/15_detail_route.drc.rpt \
    -verbose 1
}

# ----------------------------------------------------------------------------
# Marked nets
# ----------------------------------------------------------------------------

# Nets that the router's checker still marks are routed anew, kept
# under the top routing layer where the tool layer allows it, in as many
# passes as the level allows. A clock jog
# between two TopMetal1 via landings was the one knot left at the top.
set marked_top_layer [expr {[info exists marked_top_layer] ? $marked_top_layer : $top_layer}]
set marked_passes    [expr {[info exists marked_passes] ? $marked_passes : 1}]

# A new route of a marked net can itself break an antenna rule, so each
# pass ends with an antenna round of its own.
for {set pass 1} {$pass <= $marked_passes} {incr pass} {
  set marked {}
  set channel [open $report_dir/15_detail_route.drc.rpt]
  foreach line [split [read $channel] \n] {
    if {![regexp {srcs: (.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $marked} {
        lappend marked $name
      }
    }
  }
  close $channel
  set antenna_nets [check_antennas -report_file $report_dir/15_detail_route.antenna.rpt]
  if {![llength $marked] && !$antenna_nets} {
    break
  }

  set block [ord::get_db_block]
  if {[llength $marked]} {
    keep_nets_below $marked $bottom_layer-$marked_top_layer
    global_route -start_incremental
    foreach name $marked {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
  }
  if {$antenna_nets} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    global_connect
  }
  puts "pass $pass: wired anew [llength $marked] marked nets, $antenna_nets antenna nets"
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $report_dir/15_detail_route.drc.rpt \
    -verbose 1
  check_antennas -report_file $report_dir/15_detail_route.antenna.rpt
}

check_placement -verbose -report_file_name $report_dir/15_detail_route.placement.rpt
check_supply_pins

save_stage 15_detail_route
