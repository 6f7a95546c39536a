# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set level $::env(LEVEL)
set def   $::env(DEF)
source flow/$level/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $def

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures 0
proc verdict {name ok text} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set bad_orient {}
foreach inst $macros {
  if {[$inst getOrient] ni $macro_orients_legal} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
}
verdict macro_orientation [expr {![llength $bad_orient]}] \
  "[llength $macros] macros, allowed $macro_orients_legal [join $bad_orient {, }]"

# Partition: the two delay lines face a channel, the upper one R0 (pins
# south) and the lower one MX
set by_height [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $macros]
if {[info exists macro_channel]} {
  set facing 1
  set channel 0.0
  if {[llength $by_height] == 2} {
    lassign $by_height upper lower
    set facing [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"}]
    set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  }
  verdict macro_channel [expr {$facing && abs($channel - $macro_channel) <= 10.0}] \
    [format "pin edges face a channel of %.1f um (target %.0f)" $channel $macro_channel]
}

# Top: partitions in their corners with their pin edges towards the spine,
# SRAM pin edges towards the strips, and channels no wider than the limit
if {[info exists partition_instances]} {
  set spine_low  [um [$die yMin]]
  set spine_high [um [$die yMax]]
  set wrong {}
  foreach {name row side orient} $partition_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    set box [$inst getBBox]
    set pins_south [expr {[$inst getOrient] in {R0 MY}}]
    if {$row eq "north"} {
      set spine_high [expr {min($spine_high, [um [$box yMin]])}]
    } else {
      set spine_low  [expr {max($spine_low, [um [$box yMax]])}]
    }
    if {[$inst getOrient] ne $orient || $pins_south != ($row eq "north")} {
      lappend wrong "$name [$inst getOrient]"
    }
  }
  set spine_middle [expr {($spine_low + $spine_high) / 2}]
  set srams 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ni $macro_master} {
      continue
    }
    incr srams
    set box [$inst getBBox]
    set north [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2 > $spine_middle}]
    set pins_north [expr {[$inst getOrient] in {MX R180}}]
    if {$north != $pins_north} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  verdict macro_facing [expr {![llength $wrong]}] \
    "[expr {[llength $partition_instances] / 4}] partitions face the spine, $srams SRAMs face their strips [join $wrong {, }]"

  set channel_text {}
  set channel_ok 1
  foreach row {north south} {
    set west {}
    set east {}
    foreach {name partition_row side orient} $partition_instances {
      if {$partition_row eq $row} {
        set $side [[$block findInst $name] getBBox]
      }
    }
    set width [um [expr {[$east xMin] - [$west xMax]}]]
    set channel_box($row) [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    lappend channel_text [format "%s %.2f um" $row $width]
    if {$width > $channel_width_max || $width <= 0} {
      set channel_ok 0
    }
  }
  verdict channel_width $channel_ok \
    "[join $channel_text {, }] (at most $channel_width_max um)"
}

# Keep-outs: no standard cell within the halo of a macro
proc keepout_box {inst} {
  set box [$inst getBBox]
  set pins_north [expr {[$inst getOrient] in {MX R180}}]
  set south [expr {$pins_north ? $::macro_halo_outer : $::macro_halo_pins}]
  set north [expr {$pins_north ? $::macro_halo_pins : $::macro_halo_outer}]
  list [expr {[$box xMin] - round($::macro_halo_outer * $::dbu)}] \
       [expr {[$box yMin] - round($south * $::dbu)}] \
       [expr {[$box xMax] + round($::macro_halo_outer * $::dbu)}] \
       [expr {[$box yMax] + round($north * $::dbu)}]
}
set intruders 0
set keepouts [lmap inst $macros { keepout_box $inst }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout llx lly urx ury
    if {[$box xMax] > $llx && [$box xMin] < $urx && [$box yMax] > $lly && [$box yMin] < $ury} {
      incr intruders
    }
  }
}
verdict macro_keepout [expr {$intruders == 0}] \
  "$intruders cells inside the halos ($macro_halo_outer um outer, $macro_halo_pins um at the pins)"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Free area is the core less the macro keep-outs. The channel between the
# macros and the rest of the core are counted apart.
proc box_area {llx lly urx ury} {
  expr {max(0.0, [um [expr {$urx - $llx}]]) * max(0.0, [um [expr {$ury - $lly}]])}
}
proc overlap {a b} {
  lassign $a allx ally aurx aury
  lassign $b bllx blly burx bury
  box_area [expr {max($allx, $bllx)}] [expr {max($ally, $blly)}] \
           [expr {min($aurx, $burx)}] [expr {min($aury, $bury)}]
}

set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set regions [list core $core_box]
if {[info exists macro_channel] && [llength $by_height] == 2} {
  lassign [keepout_box $upper] ullx ully uurx uury
  lassign [keepout_box $lower] lllx llly lurx lury
  lappend regions channel [list [[$lower getBBox] xMin] $lury [[$lower getBBox] xMax] $ully]
}

# Top: each strip runs the width of the core between its bank row and its
# partition row, and each channel between the partitions of a row
if {[info exists partition_instances]} {
  set bank_north [$die yMax]
  set bank_south [$die yMin]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ni $macro_master} {
      continue
    }
    set box [$inst getBBox]
    if {[um [expr {[$box yMin] + [$box yMax]}]] / 2 > $spine_middle} {
      set bank_north [expr {min($bank_north, [$box yMin])}]
      set bank_top   [expr {[info exists bank_top] ? max($bank_top, [$box yMax]) : [$box yMax]}]
    } else {
      set bank_south [expr {max($bank_south, [$box yMax])}]
      set bank_bottom [expr {[info exists bank_bottom] ? min($bank_bottom, [$box yMin]) : [$box yMin]}]
    }
  }
  lappend regions north_strip [list [$core xMin] $bank_top [$core xMax] [lindex $channel_box(north) 1]]
  lappend regions south_strip [list [$core xMin] [lindex $channel_box(south) 3] [$core xMax] $bank_bottom]
  lappend regions north_channel $channel_box(north)
  lappend regions south_channel $channel_box(south)
}

set cell_area [dict create]
set free_area [dict create]
foreach {name region} $regions {
  set free [box_area {*}$region]
  foreach keepout $keepouts {
    set free [expr {$free - [overlap $region $keepout]}]
  }
  dict set free_area $name $free
  dict set cell_area $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach {name region} $regions {
    dict set cell_area $name [expr {[dict get $cell_area $name] + [overlap $cell $region]}]
  }
}
# Cell area of a stage's DEF, wherever its cells stand
proc def_cell_area {path} {
  set area 0.0
  set cells 0
  set in_components 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
      set master [$::db findMaster $master_name]
      if {$master eq "NULL"} {
        close $file
        error "$path: no view of $master_name"
      }
      if {[$master isBlock] || [$master isFiller]} {
        continue
      }
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr cells
    }
  }
  close $file
  if {!$cells} {
    error "$path: no cells read"
  }
  return $area
}

# The core's utilization is held at the floorplan, before placement adds
# buffers, as the share of the rows' area that the floorplan's content
# takes. The placed and routed figures are reported beside it.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}

# At the top the floorplan also reserves one hold delay cell for each SRAM
# input that logic drives, because the padding is placed only with the tree.
set reserve 0.0
set padded_pins 0
if {[info exists hold_pad_cell]} {
  source flow/$level/hold_padding.tcl
  set padded_pins [hold_padded_pins $block $macro_master]
  set pad_master [$db findMaster $hold_pad_cell]
  set reserve [expr {$padded_pins * [um [$pad_master getWidth]] * [um [$pad_master getHeight]]}]
}

set start_cells [def_cell_area $::env(START_DEF)]
set start_share [expr {($start_cells + $reserve) / $row_area}]
set placed_share [expr {[dict get $cell_area core] / $row_area}]
set routed_text "routed: no routed layout yet"
if {[info exists ::env(ROUTED_DEF)] && [file exists $::env(ROUTED_DEF)]} {
  set routed_share [expr {[def_cell_area $::env(ROUTED_DEF)] / $row_area}]
  set routed_text [format "routed %.2f%%" [expr {100 * $routed_share}]]
}
verdict utilization_start [expr {abs($start_share - $core_utilization) <= 0.005}] \
  [format "%.2f%% of %.0f um2 of rows at the floorplan, %.0f um2 of cells and %.0f um2 of hold padding on %d pins (target %.0f%% +- 0.5), placed %.2f%%, %s" \
    [expr {100 * $start_share}] $row_area $start_cells $reserve $padded_pins [expr {100 * $core_utilization}] \
    [expr {100 * $placed_share}] $routed_text]

foreach {name region} $regions {
  if {$name eq "core"} {
    continue
  }
  set share [expr {[dict get $cell_area $name] / [dict get $free_area $name]}]
  verdict utilization_$name [expr {$share <= 0.75}] [format "%.1f%% of %.0f um2 free area (at most 75%%)" \
    [expr {100 * $share}] [dict get $free_area $name]]
}

# The partition's core and the top's die have their own aspect targets
if {[info exists core_aspect]} {
  set outline core
  set aspect  $core_aspect
  set width   [um [$core dx]]
  set height  [um [$core dy]]
} else {
  set outline die
  set aspect  $die_aspect
  set width   [um [$die dx]]
  set height  [um [$die dy]]
}
verdict outline [expr {abs($width / $height - $aspect) <= 0.1}] \
  [format "%s %.1f x %.1f um, %.2f:1 (target %.2f:1, long side east-west)" \
    $outline $width $height [expr {$width / $height}] $aspect]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

lassign $pin_clock clock_name clock_edge clock_fraction
set pin_edges [dict create $clock_name $clock_edge]
foreach {group edge start end patterns} $pin_groups {
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        dict set pin_edges [$bterm getName] $edge
      }
    }
  }
}

set top_routing [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [expr {[dict exists $pin_edges $name] ? [dict get $pin_edges $name] : "none"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      switch $edge {
        bottom  { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        top     { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        left    { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        right   { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        default { set on_edge 0 }
      }
      if {!$on_edge} {
        lappend misplaced $name
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
        lappend high_pins $name
      }
    }
  }
}
set edges [lsort -unique [dict values $pin_edges]]
verdict pin_side [expr {![llength $misplaced]}] \
  "[dict size $pin_edges] signal pins on the [join $edges {, }] edge, [llength $misplaced] elsewhere [lrange $misplaced 0 4]"

set clock_box [[$block findBTerm $clock_name] getBBox]
if {$clock_edge in {bottom top}} {
  set clock_offset [expr {[um [expr {[$clock_box xMin] + [$clock_box xMax] - 2 * [$die xMin]}]] / 2 - $clock_fraction * [um [$die dx]]}]
} else {
  set clock_offset [expr {[um [expr {[$clock_box yMin] + [$clock_box yMax] - 2 * [$die yMin]}]] / 2 - $clock_fraction * [um [$die dy]]}]
}
verdict pin_clock [expr {abs($clock_offset) <= 2.0}] \
  [format "%s %.2f um from its place on the %s edge" $clock_name $clock_offset $clock_edge]

# Top: the sample and result pins keep to the height of the spine, and the
# bus and test pins to the width of the channel at their edge
if {[info exists pin_spans]} {
  set outside {}
  set counted 0
  foreach {group edge start end patterns} $pin_groups {
    switch [dict get $pin_spans $group] {
      spine   { set span [list $spine_low $spine_high] }
      channel {
        set box $channel_box([expr {$edge eq "top" ? "north" : "south"}])
        set span [list [um [lindex $box 0]] [um [lindex $box 2]]]
      }
    }
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $clock_name || ![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
        continue
      }
      set box [$bterm getBBox]
      set along [expr {$edge in {top bottom} ? [um [expr {[$box xMin] + [$box xMax]}]] / 2 : [um [expr {[$box yMin] + [$box yMax]}]] / 2}]
      incr counted
      if {$along < [lindex $span 0] || $along > [lindex $span 1]} {
        lappend outside $name
      }
    }
  }
  verdict pin_span [expr {![llength $outside]}] \
    "$counted pins within the spine or channel at their edge, [llength $outside] outside [lrange $outside 0 4]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The highest signal layer of the specification stands in the level's
# limits file; the flow's setting and every pin and wire must keep to it.
set limits [open signoff/$level.limits.toml]
regexp -line {^top_layer *= *"([^"]+)"} [read $limits] -> limit_layer
close $limits
lassign [split $signal_layers -] low_layer high_layer
set limit_ok [expr {$top_routing <= [[$tech findLayer $limit_layer] getRoutingLevel]}]

set decoder [odb::dbWireDecoder]
set end_decode $::odb::dbWireDecoder_END_DECODE
set layer_steps [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set step [$decoder next]] != $end_decode} {
    if {$step in $layer_steps && [[$decoder getLayer] getRoutingLevel] > $top_routing} {
      incr high_wires
      break
    }
  }
}
verdict routing_layers [expr {$limit_ok && ![llength $high_pins] && !$high_wires}] \
  "signals on $signal_layers (limit $limit_layer), [llength $high_pins] pins and $high_wires nets above $high_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_masters [dict values $scan_twins]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}

# The next element of a chain: the scan input that a net reaches, directly
# or through a tree of buffers and inverters, or the scan output port. A
# chain may end on a flop that also drives a functional output.
proc next_hop {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [llength $seen] < 256} {
    set queue [lassign $queue net]
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        set next [[$inst getFirstOutput] getNet]
        if {$next ne "NULL" && $next ni $seen} {
          lappend queue $next
        }
      }
    }
  }
  return {}
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set iterm ""
    foreach pin {CLK A} {
      set candidate [[$driver getInst] findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

set expected 0
dict for {port indexes} $scan_domains {
  incr expected [llength $indexes]
}
set stitched 0
set chains_ok 0
dict for {domain indexes} $scan_domains {
  foreach index $indexes {
    set start [$block findBTerm "$scan_in_port\[$index\]"]
    set hop {}
    if {$start ne "NULL" && [$start getNet] ne "NULL"} {
      set hop [next_hop [$start getNet]]
    }
    set length 0
    set clocks {}
    set last ""
    while {[lindex $hop 0] eq "flop" && $length <= 2 * $scan_chain_limit} {
      set last [lindex $hop 1]
      incr length
      set clock [clock_port $last]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set hop [next_hop [[$last findITerm Q] getNet]]
    }
    set ends [expr {$hop eq [list port "$scan_out_port\[$index\]"]}]
    set sync_end [expr {$last ne "" && [string match $scan_no_last [$last getName]]}]
    set ok [expr {$ends && $length <= $scan_chain_limit && $clocks eq [list $domain] && !$sync_end}]
    verdict scan_chain_$index $ok \
      "$length flops, clock [join $clocks /], [expr {$ends ? {reaches} : {misses}}] $scan_out_port\[$index\][expr {$sync_end ? {, ends on a synchronizer} : {}}]"
    incr stitched $length
    incr chains_ok $ok
  }
}
verdict scan_coverage [expr {$stitched == $scan_flops && $chains_ok == $expected}] \
  "$stitched of $scan_flops scan flops on $chains_ok of $expected chains"

# Top: every scan pin of a partition reaches a scan port of its own,
# directly or through buffers
if {[info exists partition_instances]} {
  proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        return ""
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
  }
  set ports {}
  set pins 0
  foreach {name row side orient} $partition_instances {
    foreach iterm [[$block findInst $name] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match "$scan_in_port\\\[*" $pin] && ![string match "$scan_out_port\\\[*" $pin]} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set port [source_port $net]
      } else {
        set port [lindex [next_hop $net] 1]
      }
      if {[string match "$scan_in_port\\\[*" $port] || [string match "$scan_out_port\\\[*" $port]} {
        lappend ports $port
      }
    }
  }
  set ports [lsort -unique $ports]
  verdict scan_partitions [expr {$pins > 0 && [llength $ports] == $pins}] \
    "[llength $ports] of $pins partition scan pins reach a scan port of their own"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
