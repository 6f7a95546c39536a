# ============================================================================
# 1_floorplan.tcl : top outline from partitions, banks and strip content
# ============================================================================

source flow/common/load.tcl

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $level

read_constraints func
check_constraints 1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Macro sizes
# ----------------------------------------------------------------------------

set partition [$db findMaster $partition_master]
set bank      [$db findMaster $bank_master]
set window    [$db findMaster $window_master]
foreach {name master} [list $partition_master $partition $bank_master $bank $window_master $window] {
  if {$master eq "NULL"} {
    error "no view of $name"
  }
}
set partition_width  [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]
set bank_width       [um [$bank getWidth]]
set bank_height      [um [$bank getHeight]]
set window_width     [um [$window getWidth]]

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# Pitch of the partition's TopMetal1 supply pins, from its VDD pin
set strap_x {}
foreach mpin [[$partition findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
      lappend strap_x [$box xMin]
    }
  }
}
set strap_x [lsort -integer -unique $strap_x]
if {[llength $strap_x] < 2} {
  error "$partition_master has fewer than two TopMetal1 VDD straps"
}
set strap_pitch [um [expr {[lindex $strap_x 1] - [lindex $strap_x 0]}]]

# ----------------------------------------------------------------------------
# Width
# ----------------------------------------------------------------------------

set steps         [expr {floor(($partition_width + $channel_width_max) / $strap_pitch + 1e-9)}]
set channel_width [expr {$steps * $strap_pitch - $partition_width}]
if {$channel_width <= 2 * $macro_halo_outer} {
  error [format "no channel up to %.1f um keeps the %.2f um strap pitch" $channel_width_max $strap_pitch]
}
set core_width [expr {ceil((2 * $partition_width + $channel_width) / $site_width - 1e-9) * $site_width}]

# ----------------------------------------------------------------------------
# Content
# ----------------------------------------------------------------------------

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Flops are counted at the size of their scan twins, which replace them
# right after this stage.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

source flow/range_top/hold_padding.tcl
set padded_pins [hold_padded_pins $block $macro_master]
set hold_pad_area [expr {$padded_pins * [master_area [$db findMaster $hold_pad_cell]]}]
set content [expr {$cell_area + $hold_pad_area}]

# ----------------------------------------------------------------------------
# Height
# ----------------------------------------------------------------------------

# Free area outside the strips: the two channels, the opening in the south
# bank row under the window macro, and the two ends of the bank rows.
set halo       $macro_halo_outer
set band       [expr {ceil((2 * $bank_height + $bank_row_gap) / $row_height - 1e-9) * $row_height}]
set row_length [expr {4 * $bank_width + $window_width + 4 * $bank_gap}]
set end_width  [expr {($core_width - $row_length) / 2}]

set channel_free [expr {2 * ($channel_width - 2 * $halo) * $partition_height}]
set opening_free [expr {($window_width + 2 * $bank_gap - 2 * $halo) * ($band - $bank_height - $halo)}]
set end_free     [expr {2 * max(0.0, $end_width - $halo) * $band}]
set other_free   [expr {$channel_free + $opening_free + $end_free}]

# The strips take the rest of the free area that the content needs at the
# target utilization. Every row that a pin-edge keep-out touches is cut,
# so each edge loses whole rows.
set strip_free   [expr {max(0.0, $content / $core_utilization - $other_free) / 2}]
set halo_rows    [expr {ceil($macro_halo_pins / $row_height - 1e-9)}]
set strip_height [expr {ceil($strip_free / $core_width / $row_height - 1e-9) * $row_height}]
set strip_height [expr {$strip_height + 2 * $halo_rows * $row_height}]

# A held outline keeps its strips, and the utilization follows the content
if {[info exists strip_height_held]} {
  puts [format "strips sized for the content %.2f um, held at %.2f um" $strip_height $strip_height_held]
  set strip_height $strip_height_held
}

set core_height [expr {2 * $partition_height + 2 * $strip_height + $band}]
set core_height [expr {ceil($core_height / $row_height - 1e-9) * $row_height}]

# The core's corner must sit on the site and row grid, or it is moved
set margin_x   [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]
set margin_y   [expr {ceil($core_margin / $row_height - 1e-9) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "cell area %.0f um2 with scan flops, hold padding %.0f um2 on %d pins" \
  $cell_area $hold_pad_area $padded_pins]
puts [format "partition %.2f x %.2f um, strap pitch %.2f um, channel %.2f um" \
  $partition_width $partition_height $strap_pitch $channel_width]
puts [format "free area %.0f um2 in channels, %.0f in the opening, %.0f at the row ends" \
  $channel_free $opening_free $end_free]
puts [format "strips %.2f um, bank rows %.2f um, spine %.2f um" \
  $strip_height $band [expr {2 * $strip_height + $band}]]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, %.2f:1" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

# ----------------------------------------------------------------------------
# Rows and tracks
# ----------------------------------------------------------------------------

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
                   [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $site_name

foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
align_track_grid

set_routing_layers -signal $signal_layers

# Sizes that the macro stage places by
foreach {name value} [list channel_width $channel_width strip_height $strip_height bank_band $band] {
  odb::dbDoubleProperty_create $block $name $value
}

save_stage 1_floorplan
