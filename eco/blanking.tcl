# ============================================================================
# blanking.tcl : leakage-blanking ECO on the routed partition
# ============================================================================

source flow/common/load.tcl

read_db $::env(ECO_START)
read_timing_views
load_rc
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints func

set db    [ord::get_db]
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer

# ----------------------------------------------------------------------------
# Nets of the peak search
# ----------------------------------------------------------------------------

proc flop {name} {
  set inst [$::block findInst "u_peak.$name\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "no register u_peak.$name in the start database"
  }
  return $inst
}

# Mirrored bin at the D inputs of the candidate stage, and the frame's K
set bin {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend bin [[[flop "cand_bin_q\\\[$bit\\\]"] findITerm D] getNet]
}
set count {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend count [[[flop "spare_q\\\[$bit\\\]"] findITerm Q] getNet]
}

set above_pin [[flop cand_above_q] findITerm D]
set above_net [$above_pin getNet]
set anchor    [[$above_pin getInst] getLocation]

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

# A spare is free while every input sits on its group's tie net and its
# output drives nothing. The nearest free spare of each kind is taken.
proc free_spare {master_name} {
  lassign $::anchor x y
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
        set free 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $master_name"
  }
  return $best
}

# The gates are taken in order of their distance from cand_above_q in the
# logic, so that the gate on its D input and the compare's last stages sit
# nearest to it.
set gates {
  above    sg13g2_and2_2
  keep     sg13g2_nand2_2
  below_3  sg13g2_mux2_2
  differ_3 sg13g2_xor2_1
  upper    sg13g2_and2_2
  upper_a  sg13g2_nor2_2
  upper_b  sg13g2_nor2_2
  below_2  sg13g2_mux2_2
  differ_2 sg13g2_xor2_1
  below_1  sg13g2_mux2_2
  differ_1 sg13g2_xor2_1
  below_0  sg13g2_and2_2
  bin_0_n  sg13g2_inv_2
}
foreach {name master_name} $gates {
  set inst [free_spare $master_name]
  $inst setDoNotTouch 0
  set spare($name) $inst
  set output [odb::dbNet_create $block eco_blank_$name]
  [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] connect $output
  set net($name) $output
  lassign [$inst getLocation] x y
  puts [format "%-10s %-16s %-14s at (%.2f, %.2f)" $name $master_name [$inst getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Every net whose pins change is listed, so that its wires are routed anew
set touched [lmap {name master_name} $gates {set net($name)}]

proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

# Moves each named input of a spare from its tie net to a signal net
proc wire {name inputs} {
  set inst $::spare($name)
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    touch $tie
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Compare of the mirrored bin with K
# ----------------------------------------------------------------------------

# Bits 7 to 4 all low
wire upper_a [list A [lindex $bin 7] B [lindex $bin 6]]
wire upper_b [list A [lindex $bin 5] B [lindex $bin 4]]
wire upper   [list A $net(upper_a) B $net(upper_b)]

# Bits 3 to 0 below K, rippled up from bit 0: where a bit of the bin and of
# K differ, that bit of K decides
wire bin_0_n [list A [lindex $bin 0]]
wire below_0 [list A $net(bin_0_n) B [lindex $count 0]]
for {set bit 1} {$bit < 4} {incr bit} {
  wire differ_$bit [list A [lindex $bin $bit] B [lindex $count $bit]]
  wire below_$bit  [list A0 $net(below_[expr {$bit - 1}]) A1 [lindex $count $bit] S $net(differ_$bit)]
}

# The bin is kept unless it is below K
wire keep [list A $net(upper) B $net(below_3)]

# ----------------------------------------------------------------------------
# Gate on the threshold compare
# ----------------------------------------------------------------------------

touch $above_net
$above_pin disconnect
wire above [list A $above_net B $net(keep)]
$above_pin connect $net(above)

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
report_checks -path_delay max -through [get_nets eco_blank_*] -format full_clock_expanded -digits 3
report_checks -path_delay min -through [get_nets eco_blank_*] -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 15_detail_route
