# ============================================================================
# 4_pins.tcl : signal pins placed by interface on their edges
# ============================================================================

source flow/common/load.tcl
load_stage 3_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc edge_length {edge} {
  expr {$edge in {bottom top} ? $::die_width : $::die_height}
}

proc edge_layer {edge} {
  expr {$edge in {bottom top} ? $::pin_layer_vertical : $::pin_layer_horizontal}
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

lassign $pin_clock clock_name clock_edge clock_fraction
set along [expr {round($clock_fraction * [edge_length $clock_edge] / $track_pitch_x) * $track_pitch_x}]
switch $clock_edge {
  bottom { set location [list $along 0] }
  top    { set location [list $along $die_height] }
  left   { set location [list 0 $along] }
  right  { set location [list $die_width $along] }
}
place_pin -pin_name $clock_name -layer [edge_layer $clock_edge] -location $location -force_to_die_boundary

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

set pin_edges [dict create $clock_name $clock_edge]
foreach {group edge start end patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
      dict set pin_edges [get_name $port] $edge
    }
  }
  set from [format %.2f [expr {$start * [edge_length $edge]}]]
  set to   [format %.2f [expr {$end * [edge_length $edge]}]]
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
  puts "pins $group: [llength $names] on the $edge edge from $from to $to um"
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_margin -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set clock_box [[$block findBTerm $clock_name] getBBox]
set clock_at [expr {$clock_edge in {bottom top} ? ([$clock_box xMin] + [$clock_box xMax]) : ([$clock_box yMin] + [$clock_box yMax])}]
if {abs($clock_at / 2.0 / $dbu - $along) > 1.0} {
  error "clock pin $clock_name left its place on the $clock_edge edge"
}

check_pin_edges $block $pin_edges

save_stage 4_pins
