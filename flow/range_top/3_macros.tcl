# ============================================================================
# 3_macros.tcl : partitions at the corners, banks along the spine
# ============================================================================

source flow/common/load.tcl
load_stage 2_scan_swap

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

foreach name {channel_width strip_height bank_band} {
  set $name [[odb::dbDoubleProperty_find $block $name] getValue]
}

proc snap {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The north row is R0 and the south row MX, so that every pin edge faces
# the spine. Both rows start at the west edge of the core, and the east
# column keeps the supply strap pitch across the channel.
set partitions {}
foreach {name row side orient} $partition_instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
    error "no $partition_master instance $name"
  }
  set master [$inst getMaster]
  set partition_width  [expr {double([$master getWidth]) / $dbu}]
  set partition_height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$side eq "west" ? $core_llx : $core_llx + $partition_width + $channel_width}]
  set y [expr {$row eq "north" ? $core_ury - $partition_height : $core_lly}]
  place $inst $x $y $orient
  lappend partitions $inst
}

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------

# The south bank row faces the south strip in R0 and the north row faces
# the north strip in MX, the two back to back in the middle of the spine.
set south_row_y [expr {$core_lly + $partition_height + $strip_height}]
set centre_x    [expr {$core_llx + $partition_width + $channel_width / 2}]

set window [$block findInst $window_instance]
if {$window eq "NULL" || [[$window getMaster] getName] ne $window_master} {
  error "no $window_master instance $window_instance"
}
set window_width [expr {double([[$window getMaster] getWidth]) / $dbu}]
set bank_height  [expr {double([[$window getMaster] getHeight]) / $dbu}]
set north_row_y  [expr {$south_row_y + $bank_band - $bank_height}]
set window_x     [snap [expr {$centre_x - $window_width / 2}] $track_pitch_x]
place $window $window_x $north_row_y MX

# Each engine's pair lies under it, set A the farther from the centre on
# the west side and the nearer on the east side.
set banks {}
foreach inst [$block getInsts] {
  if {![regexp "^$bank_pattern\$" [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getName] ne $bank_master} {
    error "[$inst getName] is a [[$inst getMaster] getName], not a $bank_master"
  }
  lappend banks $inst
}
if {[llength $banks] != 8} {
  error "expected eight banks, found [llength $banks]"
}
foreach inst $banks {
  regexp "^$bank_pattern\$" [$inst getName] -> bank_set engine
  set bank_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set slot [expr {$bank_set eq "a" ? 1 : 0}]
  if {$engine % 2 == 0} {
    set x [expr {$window_x - ($slot + 1) * ($bank_width + $bank_gap)}]
  } else {
    set x [expr {$window_x + $window_width + $bank_gap + (1 - $slot) * ($bank_width + $bank_gap)}]
  }
  if {$engine < 2} {
    place $inst $x $north_row_y MX
  } else {
    place $inst $x $south_row_y R0
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are cut under every macro with one halo. The gaps between banks are
# narrower than two halos and lose their rows entirely.
cut_rows -halo_width_x $macro_halo_outer -halo_width_y $macro_halo_pins

# The south channel carries the clock trunk and the test pins. The placer
# drew pairing and FIFO logic deep into it, whose wires up to the strip
# overflowed the channel's Metal2 and Metal4, so the placer is kept out of
# it up to the strip. The blockage is soft, so buffers of the tree and of
# the pins can still be placed there.
set channel_west [expr {$core_llx + $partition_width + $macro_halo_outer}]
set channel_east [expr {$core_llx + $partition_width + $channel_width - $macro_halo_outer}]
create_blockage -soft -region [list $channel_west [expr {$core_lly + $channel_pin_depth}] \
  $channel_east [expr {$core_lly + $partition_height}]]

# ----------------------------------------------------------------------------
# Read capture
# ----------------------------------------------------------------------------

# The read access leaves about 1 ns of the cycle, yet the placer pulls the
# capture flops towards the engine pins they feed, up to 400 um from their
# bank. Each bank's capture flops are therefore held in a band of rows
# along its pin edge, as wide as the bank.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set scan_masters [dict values $scan_twins]
foreach inst $banks {
  set box   [$inst getBBox]
  set depth [expr {$capture_rows * $row_height}]
  if {[$inst getOrient] eq "MX"} {
    set low  [expr {ceil(([$box yMax] / double($dbu) + $macro_halo_pins - $core_lly) / $row_height) * $row_height + $core_lly}]
    set high [expr {$low + $depth}]
  } else {
    set high [expr {floor(([$box yMin] / double($dbu) - $macro_halo_pins - $core_lly) / $row_height) * $row_height + $core_lly}]
    set low  [expr {$high - $depth}]
  }
  set name   "capture_[lindex [split [$inst getName] .] 0]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {round($low * $dbu)}] [$box xMax] [expr {round($high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] in $scan_masters} {
        $group addInst [$load getInst]
        incr members
      }
    }
  }
  puts [format "%s: %d flops in rows %.2f to %.2f um" $name $members $low $high]
}

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

set macros [concat $partitions [list $window] $banks]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni $macro_orients_legal} {
    lappend faults "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $faults]} {
  error "illegal macro placement: [join $faults {; }]"
}

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "%-18s %-4s at %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts [format "channel %.2f um, strips %.2f um, bank rows at %.2f and %.2f um" \
  $channel_width $strip_height $south_row_y $north_row_y]

save_stage 3_macros
