# ============================================================================
# 8_detail.tcl : spare gates and detailed placement
# ============================================================================

source flow/common/load.tcl
load_stage 7_scan_stitch

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

# Each group has its own tie cell, and every input of its gates is tied low.
# The gates are kept from repair and sweeping until a change uses them.
set tie [$db findMaster sg13g2_tielo]
set spares 0
set group 0
foreach site $spare_sites {
  lassign $site fraction_x fraction_y
  set x [expr {round([$core xMin] + $fraction_x * [$core dx])}]
  set y [expr {round([$core yMin] + $fraction_y * [$core dy])}]

  set tie_inst [odb::dbInst_create $block $tie "spare_${group}_tie"]
  set tie_net  [odb::dbNet_create $block "spare_${group}_low"]
  [$tie_inst findITerm L_LO] connect $tie_net
  $tie_inst setLocation $x $y
  $tie_inst setPlacementStatus PLACED
  set_dont_touch [$tie_inst getName]

  set offset 0
  foreach master_name $spare_group {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${group}_$spares"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    incr offset [$master getWidth]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set_dont_touch [$inst getName]
    incr spares
  }
  set_dont_touch $tie_net
  incr group
}
puts "spares: $spares gates in $group groups"

global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose -report_file_name $report_dir/8_detail.placement.rpt
check_supply_pins

save_stage 8_detail
