# ============================================================================
# 5_grid.tcl : top power grid joined to the partitions
# ============================================================================

source flow/common/load.tcl
load_stage 4_pins

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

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
# Partition straps
# ----------------------------------------------------------------------------

# Pin shapes of an instance in block coordinates, for the orientations
# that keep the Metal4 supply pins upright
proc pin_boxes {inst pin layer} {
  set box    [$inst getBBox]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      set x1 [$shape xMin]
      set x2 [$shape xMax]
      set y1 [$shape yMin]
      set y2 [$shape yMax]
      if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {[$inst getOrient] in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      lappend boxes [list [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
                          [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]]
    }
  }

  # A strap's pin is written as several overlapping shapes, which are
  # joined into one box per strap.
  set straps {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {[dict exists $straps $x1,$x2]} {
      lassign [dict get $straps $x1,$x2] - low - high
      set y1 [expr {min($y1, $low)}]
      set y2 [expr {max($y2, $high)}]
    }
    dict set straps $x1,$x2 [list $x1 $y1 $x2 $y2]
  }
  lsort -integer -index 0 [dict values $straps]
}

# The top's TopMetal1 straps continue those of the partitions, so their
# width, pitch and order are read from the first partition's pins.
set reference   [$block findInst [lindex $partition_instances 0]]
set vdd_boxes   [pin_boxes $reference VDD TopMetal1]
set vss_boxes   [pin_boxes $reference VSS TopMetal1]
set vdd_x       [lindex $vdd_boxes 0 0]
set vss_x       [lindex $vss_boxes 0 0]
set strap_width [expr {[lindex $vdd_boxes 0 2] - $vdd_x}]
set strap_pitch [expr {[lindex $vdd_boxes 1 0] - $vdd_x}]
set first_x     [expr {min($vdd_x, $vss_x)}]
set strap_first [expr {$vss_x < $vdd_x ? "GROUND" : "POWER"}]
set strap_gap   [expr {abs($vdd_x - $vss_x) - $strap_width}]

# The grid builder counts a strap's offset to its centre line
set strap_shift [expr {($first_x + $strap_width / 2 - [$core xMin]) % $strap_pitch}]

puts [format "TopMetal1 straps %.2f um wide at a pitch of %.2f um, first %s centred %.2f um from the core edge" \
  [um $strap_width] [um $strap_pitch] [string tolower $strap_first] [um $strap_shift]]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on Metal1 are fed from the TopMetal1 straps. Metal5 straps in the
# strips would run along the rails, and the grid builder then finds the
# rails unconnected (PDN-0179), so Metal5 is used over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [um $strap_width] \
  -pitch [um $strap_pitch] -offset [um $strap_shift] -spacing [um $strap_gap] \
  -starts_with $strap_first
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run north-south on Metal4, so Metal5 straps cross
# them and are joined to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $macro_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_macro_width \
  -pitch $strap_macro_pitch -offset [expr {$strap_macro_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Partition joins
# ----------------------------------------------------------------------------

# The grid stops short of each partition, and the partition's straps start
# a few microns inside its edge. Each partition strap is bridged on
# TopMetal1 to the top strap in line with it on the spine side, reaching
# into the pin by one strap width.
set layer  [$tech findLayer TopMetal1]
set joins  0
set missed {}
foreach {name row side orient} $partition_instances {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach pin [pin_boxes $inst $net_name TopMetal1] {
      lassign $pin x1 y1 x2 y2
      set reach ""
      foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
          if {[$shape isVia] || [$shape getTechLayer] ne $layer ||
              [$shape xMin] != $x1 || [$shape xMax] != $x2} {
            continue
          }
          if {$row eq "north" && [$shape yMax] <= [$box yMin]} {
            set reach [expr {$reach eq "" ? [$shape yMax] : max($reach, [$shape yMax])}]
          }
          if {$row eq "south" && [$shape yMin] >= [$box yMax]} {
            set reach [expr {$reach eq "" ? [$shape yMin] : min($reach, [$shape yMin])}]
          }
        }
      }
      if {$reach eq ""} {
        lappend missed "$name/$net_name at [um $x1]"
        continue
      }
      set overlap [expr {$x2 - $x1}]
      if {$row eq "north"} {
        odb::dbSBox_create $swire $layer $x1 $reach $x2 [expr {$y1 + $overlap}] STRIPE
      } else {
        odb::dbSBox_create $swire $layer $x1 [expr {$y2 - $overlap}] $x2 $reach STRIPE
      }
      incr joins
    }
  }
}
puts "partition joins: $joins TopMetal1 bridges"
if {[llength $missed]} {
  error "[llength $missed] partition straps meet no top strap: [lrange $missed 0 5]"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach {net kind patterns} $supply_nets {
  check_power_grid -net $net -floorplanning -error_file $report_dir/5_grid.$net.rpt
}
check_supply_pins

save_stage 5_grid 1
