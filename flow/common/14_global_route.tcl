# ============================================================================
# 14_global_route.tcl : global routes, timing on them and antenna diodes
# ============================================================================

source flow/common/load.tcl
load_stage_corners 13_clock_repair
set ::clock_tree_built 1
read_constraints func
time_reset_to_macros

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port diodes
# ----------------------------------------------------------------------------

if {[info exists port_diode_cell]} {
  set diode [$db findMaster $port_diode_cell]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    set inst [odb::dbInst_create $block $diode "port_diode_$count"]
    [$inst findITerm A] connect $net
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set_dont_touch [$inst getName]
    incr count
  }
  puts "port diodes: $count"
  global_connect
  detailed_placement
}

# ----------------------------------------------------------------------------
# Partition diodes
# ----------------------------------------------------------------------------

# A partition's abstract has no antenna areas, so the checker neither sees
# the gates behind its inputs nor counts the drivers behind its outputs.
# Each input pin gets a diode beside it, and so does each gate that an
# output drives.
proc place_diode {master net box name} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $net
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set_dont_touch $name
}

if {[info exists partition_master]} {
  set diode [$db findMaster $port_diode_cell]
  set inputs 0
  set loads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        place_diode $diode $net [$iterm getBBox] "partition_diode_$inputs"
        incr inputs
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $partition_master} {
          place_diode $diode $net [[$load getInst] getBBox] "partition_load_diode_$loads"
          incr loads
        }
      }
    }
  }
  puts "partition diodes: $inputs at input pins, $loads at driven gates"
  global_connect
  detailed_placement
}

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# No -allow_congestion: overflow stops the stage, with the report written
global_route -congestion_report_file $report_dir/14_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "global routes, %-5s setup %.3f hold %.3f" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin {*}[repair_design_options]
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/14_global_route.congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/14_global_route.placement.rpt
global_connect
check_supply_pins
check_antennas -report_file $report_dir/14_global_route.antenna.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_trees 14_global_route {slow fast}
foreach corner {slow fast} {
  puts [format "after repair, %-5s setup %.3f tns %.3f hold %.3f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $layout_dir/14_global_route.guide
save_stage 14_global_route
