# ============================================================================
# clock_insertion.tcl : flat clock insertion and skew across both levels
# ============================================================================

set corner          $::env(CLOCK_CORNER)
set out_dir         $::env(CLOCK_DIR)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit      $::env(CLOCK_SKEW_LIMIT)
set report          $out_dir/clock_insertion_$corner.rpt
file mkdir $out_dir
file delete $report

set partition_master    fft_engine
set partition_instances {u_engine_0 u_engine_1 u_engine_2 u_engine_3}

proc fail {text} {
  puts "clock insertion: FAIL, $text"
  exit 1
}

if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set top_netlist    $::env(CLOCK_TOP_NETLIST)
set engine_netlist $::env(CLOCK_ENGINE_NETLIST)
set top_spef       $::env(CLOCK_TOP_SPEF)
set engine_spef    $::env(CLOCK_ENGINE_SPEF)
set sdc            $::env(CLOCK_SDC)

foreach file [list $top_netlist $engine_netlist $top_spef $engine_spef $sdc {*}$::env(CLOCK_LIBS)] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

# The router's timer links against the LEF views as well, the plain timer
# needs none.
if {[info commands read_lef] ne ""} {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $engine_netlist
read_verilog $top_netlist
link_design -hier range_top

foreach instance $partition_instances {
  if {![llength [get_cells -quiet $instance/*]]} {
    fail "$instance holds no cells, so the partition netlist was not linked in"
  }
}

# A net or pin that a file names and the netlist lacks means that the file
# belongs to another layout.
set commands [list [list read_spef $top_spef]]
foreach instance $partition_instances {
  lappend commands [list read_spef -path $instance $engine_spef]
}
foreach command $commands {
  tee -variable messages -quiet $command
  set strays [lsearch -all -regexp [split $messages \n] {there is no|has no|not found|is for design}]
  if {[llength $strays]} {
    puts $messages
    fail "[lindex $command end] does not match the netlist ([llength $strays] warnings)"
  }
}

# Only the clocks, case analysis and derates matter here, so the port
# budgets are left on the ideal clock.
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# A sink's insertion is taken midway between its early and late arrival of
# the rising edge, as the port budgets count it.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head [string map {( \\( ) \\) ^ \\^} "($clock ^) r "]
  if {[regexp "${head}(-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Flops and macro clock pins by level; clock gates are not sinks
proc sink_group {pin} {
  set cell   [lindex [get_cells -of_objects $pin] 0]
  set master [get_property $cell ref_name]
  set name   [get_full_name $cell]
  set level  top
  foreach instance $::partition_instances {
    if {[string match $instance/* $name]} {
      set level $instance
    }
  }
  if {[string match *lgcp* $master]} {
    return ""
  }
  if {[get_property [get_lib_cells -of_objects $cell] is_memory] ||
      [string match RM_IHPSG13_* $master]} {
    return "$level macros"
  }
  return "$level flops"
}

set channel [open $report w]
puts $channel "corner $corner, both levels extracted, propagated clocks"
puts $channel [format "limits: insertion %.2f ns, skew %.2f ns" $insertion_limit $skew_limit]
puts $channel ""
foreach {role file} [list "top netlist" $top_netlist "top parasitics" $top_spef \
                       "partition netlist" $engine_netlist "partition parasitics" $engine_spef constraints $sdc] {
  puts $channel [format "%-21s %s" $role $file]
}
puts $channel ""
close $channel

set misses {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups {}
  set every {}
  set unclocked 0
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set group [sink_group $pin]
    if {$group eq ""} {
      continue
    }
    set time [arrival $pin $clock_name]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    dict lappend groups $group $time
    lappend every [list $time [get_full_name $pin]]
  }
  if {![llength $every]} {
    fail "$clock_name reaches no sink"
  }
  if {$unclocked} {
    lappend misses "$clock_name has $unclocked sinks without an arrival"
  }

  set channel [open $report a]
  puts $channel "clock $clock_name"
  puts $channel [format "  %-24s %6s %8s %8s %8s" sinks count min mean max]
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    puts $channel [format "  %-24s %6d %8.3f %8.3f %8.3f" $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times]]
  }
  set sorted [lsort -real -index 0 $every]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  set mean [expr {[tcl::mathop::+ {*}[lmap item $every {lindex $item 0}]] / [llength $every]}]
  set skew [expr {$high - $low}]
  puts $channel [format "  %-24s %6d %8.3f %8.3f %8.3f" "all sinks" [llength $every] $low $mean $high]
  puts $channel "  earliest $low_pin"
  puts $channel "  latest   $high_pin"
  puts $channel [format "  insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns" $low $mean $high $skew]
  puts $channel ""
  close $channel

  puts [format "clock insertion %s: %d sinks, insertion %.3f / %.3f / %.3f ns, skew %.3f ns" \
    $clock_name [llength $every] $low $mean $high $skew]
  if {$high > $insertion_limit} {
    lappend misses [format "%s insertion %.3f ns over %.2f ns at %s" $clock_name $high $insertion_limit $high_pin]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "%s skew %.3f ns over %.2f ns (%s to %s)" $clock_name $skew $skew_limit $low_pin $high_pin]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set channel [open $report a]
if {[llength $misses]} {
  puts $channel "FAIL: [join $misses {; }]"
  close $channel
  fail [join $misses "; "]
}
puts $channel "PASS"
close $channel
puts "clock insertion: PASS, see $report"
