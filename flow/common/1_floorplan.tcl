# ============================================================================
# 1_floorplan.tcl : die from the netlist's area, rows and tracks
# ============================================================================

source flow/common/load.tcl

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $level

read_constraints func
check_constraints 1_floorplan

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Flops are counted at the size of their scan twins, which replace them
# right after this stage.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# The macro stack and its halos are taken out of the core; the channel
# between the pin edges counts as free area.
set macro_keepout 0.0
if {[llength $macros]} {
  set macro [lindex $macros 0]
  set macro_width  [expr {double([[$macro getMaster] getWidth]) / $dbu}]
  set macro_height [expr {double([[$macro getMaster] getHeight]) / $dbu}]
  set stack_width  [expr {$macro_width + 2 * $macro_halo_outer}]
  set stack_height [expr {[llength $macros] * $macro_height + $macro_halo_outer + 2 * $macro_halo_pins}]
  set macro_keepout [expr {$stack_width * $stack_height}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set core_area   [expr {$cell_area / $core_utilization + $macro_keepout}]
set core_width  [expr {sqrt($core_area * $core_aspect)}]
set core_height [expr {$core_area / $core_width}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# A level whose outline is fixed keeps it, and the floorplan check then
# holds its starting utilization
if {[info exists core_size]} {
  lassign $core_size core_width core_height
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "cell area %.0f um2 with scan flops, macro keep-out %.0f um2" $cell_area $macro_keepout]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# ----------------------------------------------------------------------------
# Rows and tracks
# ----------------------------------------------------------------------------

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name

foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
align_track_grid

set_routing_layers -signal $signal_layers

save_stage 1_floorplan
