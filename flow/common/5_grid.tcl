# ============================================================================
# 5_grid.tcl : partition power grid on Metal5 and TopMetal1
# ============================================================================

source flow/common/load.tcl
load_stage 4_pins

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

foreach {net kind patterns} $supply_nets {
  foreach pattern $patterns {
    add_global_connection -net $net -pin_pattern $pattern -$kind
  }
}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on Metal1 are fed from TopMetal1 straps, which are also the
# partition's supply pins for the top level. The straps run out to the
# block edge, because the abstract covers every layer of the block with an
# obstruction and the top's joins must meet the pins without crossing it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width \
  -pitch $strap_top_pitch -offset $strap_top_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply pins run north-south on Metal4, so Metal5 straps cross
# them and are joined to the TopMetal1 straps above.
define_pdn_grid -name macro -macro -cells $macro_master -grid_over_boundary
add_pdn_stripe -grid macro -layer Metal5 -width $strap_macro_width \
  -pitch $strap_macro_pitch -offset [expr {$strap_macro_pitch / 4}]
add_pdn_connect -grid macro -layers {Metal4 Metal5}
add_pdn_connect -grid macro -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach {net kind patterns} $supply_nets {
  check_power_grid -net $net -floorplanning -error_file $report_dir/5_grid.$net.rpt
}
check_supply_pins

save_stage 5_grid 1
