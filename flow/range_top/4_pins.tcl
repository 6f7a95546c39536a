# ============================================================================
# 4_pins.tcl : top pins on the spine and channel stretches
# ============================================================================

source flow/common/load.tcl
load_stage 3_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Spans
# ----------------------------------------------------------------------------

# The spine runs between the two partition rows, the channels between the
# two partitions of each row.
set spine_low    $die_height
set spine_high   0.0
set channel_low  $die_width
set channel_high 0.0
foreach {name row side orient} $partition_instances {
  set box [[$block findInst $name] getBBox]
  if {$row eq "north"} {
    set spine_high [expr {max($spine_high, double([$box yMin]) / $dbu)}]
  } else {
    set spine_low  [expr {min($spine_low, double([$box yMax]) / $dbu)}]
  }
  if {$side eq "west"} {
    set channel_low  [expr {min($channel_low, double([$box xMax]) / $dbu)}]
  } else {
    set channel_high [expr {max($channel_high, double([$box xMin]) / $dbu)}]
  }
}
set spans [dict create spine [list $spine_low $spine_high] channel [list $channel_low $channel_high]]
puts [format "spine %.2f to %.2f um, channel %.2f to %.2f um" $spine_low $spine_high $channel_low $channel_high]

proc edge_layers {edge} {
  expr {$edge in {bottom top} ? $::pin_layer_vertical : $::pin_layer_horizontal}
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The clock enters at the middle of the south channel
lassign $pin_clock clock_name clock_edge clock_fraction
if {$clock_edge ne "bottom"} {
  error "clock pin $clock_name must be on the south edge, not $clock_edge"
}
set along [expr {round(($channel_low + $channel_high) / 2 / $track_pitch_x) * $track_pitch_x}]
place_pin -pin_name $clock_name -layer [lindex [edge_layers $clock_edge] end] \
  -location [list $along 0] -force_to_die_boundary

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

set pin_edges [dict create $clock_name $clock_edge]
foreach {group edge start end patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[get_name $port] ne $clock_name} {
        lappend names [get_name $port]
        dict set pin_edges [get_name $port] $edge
      }
    }
  }
  lassign [dict get $spans [dict get $pin_spans $group]] low high
  set from [format %.2f [expr {$low + $start * ($high - $low)}]]
  set to   [format %.2f [expr {$low + $end * ($high - $low)}]]
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
  puts "pins $group: [llength $names] on the $edge edge from $from to $to um"
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_margin -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set clock_box [[$block findBTerm $clock_name] getBBox]
if {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu - $along) > 1.0} {
  error "clock pin $clock_name left its place on the $clock_edge edge"
}

check_pin_edges $block $pin_edges

save_stage 4_pins
