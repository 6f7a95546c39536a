# ============================================================================
# 7_scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

source flow/common/load.tcl
load_stage 6_global

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The clock of a flop is found by walking back from its CLK pin through
# buffers, inverters and clock gates to a port.
proc clock_port {iterm} {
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
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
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

set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_domains $port]} {
    error "flop [$inst getName] is clocked from '$port', which has no scan chains"
  }
  dict lappend flops $port $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A domain's flops are cut into equal vertical stripes, one a chain, and
# each stripe is walked in columns up and down, starting at the south edge
# where the scan pins are.
proc order_stripe {insts column_width} {
  set keyed {}
  set x0 [lindex [location [lindex $insts 0]] 0]
  foreach inst $insts {
    lassign [location $inst] x y
    set column [expr {int(($x - $x0) / $column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  lmap entry $sorted { lindex $entry 2 }
}

set chains {}
dict for {port insts} $flops {
  set indexes [dict get $scan_domains $port]
  set count [llength $indexes]
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [location $a] 0] - [lindex [location $b] 0]}
  }}} $insts]
  set total [llength $by_x]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last  [expr {($k + 1) * $total / $count - 1}]
    set chain [order_stripe [lrange $by_x $first $last] [expr {round($scan_column_width * $dbu)}]]

    # Never end on a synchronizer's first stage
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [string match $scan_no_last [[lindex $chain $end] getName]]} {
      incr end -1
    }
    if {$end != [llength $chain] - 1} {
      set moved [lindex $chain $end]
      set chain [lreplace $chain $end $end]
      lappend chain $moved
    }
    if {[llength $chain] > $scan_chain_limit} {
      error "chain [lindex $indexes $k] has [llength $chain] flops, over $scan_chain_limit"
    }
    dict set chains [lindex $indexes $k] [list $port $chain]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_[$inst getName]"]
    $q connect $net
  }
  return $net
}

set buffer [$db findMaster sg13g2_buf_2]
set report [open $report_dir/7_scan_stitch.chains.rpt w]
dict for {index entry} $chains {
  lassign $entry port chain

  set previous [port_net "$scan_in_port\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The scan output loses its constant driver and gets a buffer from the
  # chain's last flop.
  set out_net [port_net "$scan_out_port\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach pin [$driver getITerms] {
        if {![$pin isSpecial]} {
          $pin disconnect
        }
      }
      odb::dbInst_destroy $driver
    }
  }
  set link [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
  [$link findITerm A] connect $previous
  [$link findITerm X] connect $out_net
  lassign [location [lindex $chain end]] x y
  $link setLocation $x $y
  $link setPlacementStatus PLACED

  puts $report "chain $index clock $port length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  puts "scan chain $index: $port, [llength $chain] flops"
}
close $report

# Tie cells left without loads by the scan outputs go too
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      incr loads [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $inst
  }
}

global_connect
save_stage 7_scan_stitch
