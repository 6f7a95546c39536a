# ============================================================================
# symmetric.tcl : symmetric-blanking ECO on the blanking ECO's partition
# ============================================================================

source flow/common/load.tcl

read_db $::env(ECO_START)
read_timing_views
load_rc
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints func

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer

# ----------------------------------------------------------------------------
# Nets of the peak search and of the first change
# ----------------------------------------------------------------------------

proc flop {name} {
  set inst [$::block findInst "u_peak.$name\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "no register u_peak.$name in the start database"
  }
  return $inst
}

proc existing {name} {
  set net [$::block findNet eco_blank_$name]
  if {$net eq "NULL"} {
    error "no net eco_blank_$name of the blanking change in the start database"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# Raw bin at the outputs of mag_bin_q, mirrored bin at the D inputs of
# cand_bin_q. Negation keeps bit 0, so both may be one net there.
set center_x 0
set center_y 0
for {set bit 0} {$bit < 8} {incr bit} {
  set raw_flop [flop "mag_bin_q\\\[$bit\\\]"]
  set net(bin$bit) [[$raw_flop findITerm Q] getNet]
  set mirrored($bit) [[[flop "cand_bin_q\\\[$bit\\\]"] findITerm D] getNet]
  lassign [$raw_flop getLocation] x y
  set center_x [expr {$center_x + $x / 8}]
  set center_y [expr {$center_y + $y / 8}]
}

foreach name {upper upper_a upper_b bin_0_n differ_1 differ_2 differ_3 below_1 below_2 below_3 keep} {
  set net($name) [existing $name]
}

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

# A spare is free while every input sits on its group's tie net and its
# output drives nothing
proc is_free {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Nearest free spare of any allowed kind to the raw-bin registers
proc take_spare {options} {
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $options $master_name] || ![is_free $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $::center_x) + abs($y - $::center_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare of [dict keys $options]"
  }
  return $best
}

# Each gate lists the kinds that give its function with their inputs. An
# a21oi is a NAND with B1 left on its tie net, which is low, and a NOR with
# A1 and A2 joined. The gates are taken in logic order from cand_above_q
# backwards.
set gates {
  range   {sg13g2_or2_2   {A upper B upper_t}}
  upper_t {sg13g2_nand2_2 {A low_3 B top_3}   sg13g2_a21oi_2 {A1 low_3 A2 top_3}}
  flip_3  {sg13g2_xnor2_1 {A differ_3 B low_3}}
  top_3   {sg13g2_nand2_2 {A top B bin3}      sg13g2_a21oi_2 {A1 top A2 bin3}}
  low_3   {sg13g2_o21ai_1 {A1 z_2 A2 bin2 B1 top}}
  flip_2  {sg13g2_xnor2_1 {A differ_2 B low_2}}
  z_2     {sg13g2_or2_2   {A bin0 B bin1}}
  low_2   {sg13g2_o21ai_1 {A1 bin0 A2 bin1 B1 top}}
  flip_1  {sg13g2_xnor2_1 {A differ_1 B low_1}}
  low_1   {sg13g2_nand2_2 {A top B bin0}      sg13g2_a21oi_2 {A1 top A2 bin0}}
  top     {sg13g2_nor2_2  {A hi_a B hi_b}     sg13g2_a21oi_2 {A1 hi_a A2 hi_a B1 hi_b}}
  hi_a    {sg13g2_nand2_2 {A bin7 B bin6}     sg13g2_a21oi_2 {A1 bin7 A2 bin6}}
  hi_b    {sg13g2_nand2_2 {A bin5 B bin4}     sg13g2_a21oi_2 {A1 bin5 A2 bin4}}
}

set touched {}
proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

foreach {name options} $gates {
  set inst [take_spare $options]
  $inst setDoNotTouch 0
  set spare($name) $inst
  set inputs($name) [dict get $options [[$inst getMaster] getName]]
  set net($name) [odb::dbNet_create $block eco_sym_$name]
  [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] connect $net($name)
  touch $net($name)
  lassign [$inst getLocation] x y
  puts [format "%-8s %-16s %-12s at (%.2f, %.2f)" $name [[$inst getMaster] getName] [$inst getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Moves a pin to another net, and marks both nets for routing
proc move {iterm target} {
  set source [$iterm getNet]
  if {$source ne "NULL"} {
    $source setDoNotTouch 0
    touch $source
    $iterm disconnect
  }
  $iterm connect $target
  touch $target
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Negated low bits and the range of the bin
# ----------------------------------------------------------------------------

foreach {name options} $gates {
  foreach {pin signal} $inputs($name) {
    move [$spare($name) findITerm $pin] $net($signal)
  }
}

# ----------------------------------------------------------------------------
# First change onto the raw bin
# ----------------------------------------------------------------------------

# |s| is the same for a bin and its negation, so the compare reads the raw
# bin, which arrives earlier than the mirrored one
foreach name {upper_a upper_b bin_0_n differ_1 differ_2 differ_3} {
  foreach iterm [[driver $net($name)] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    for {set bit 0} {$bit < 8} {incr bit} {
      if {[$iterm getNet] eq $mirrored($bit) && $mirrored($bit) ne $net(bin$bit)} {
        move $iterm $net(bin$bit)
      }
    }
  }
}

# Each select of the ripple takes the negation, and keep takes the range
for {set bit 1} {$bit < 4} {incr bit} {
  move [[driver $net(below_$bit)] findITerm S] $net(flip_$bit)
}
set keep_gate [driver $net(keep)]
foreach iterm [$keep_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $net(upper)} {
    move $iterm $net(range)
  }
}

# Every input of the first change now reads the raw bin
foreach name {upper_a upper_b bin_0_n differ_1 differ_2 differ_3} {
  foreach iterm [[driver $net($name)] getITerms] {
    for {set bit 0} {$bit < 8} {incr bit} {
      if {[$iterm getNet] eq $mirrored($bit) && $mirrored($bit) ne $net(bin$bit)} {
        error "[[$iterm getInst] getName] still reads the mirrored bin"
      }
    }
  }
}

# The group's tie nets stay kept for the spares still free
foreach tie $touched {
  if {[string match spare_*_low [$tie getName]]} {
    $tie setDoNotTouch 1
  }
}
puts "eco: [dict size $gates] spare gates used, [llength $touched] nets touched"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

foreach routed $touched {
  set wire [$routed getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $report_dir/eco_detail_route.drc.rpt \
  -verbose 1

set antennas [check_antennas -report_file $report_dir/eco_detail_route.antenna.rpt]
if {$antennas} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $report_dir/eco_detail_route.drc.rpt \
    -verbose 1
  set antennas [check_antennas -report_file $report_dir/eco_detail_route.antenna.rpt]
}
puts "eco: $antennas antenna nets after routing"

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

check_placement -verbose -report_file_name $report_dir/eco_detail_route.placement.rpt
check_supply_pins

estimate_parasitics -global_routing
report_checks -path_delay max -through [get_nets eco_sym_*] -format full_clock_expanded -digits 3
report_checks -path_delay min -through [get_nets eco_sym_*] -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 15_detail_route
