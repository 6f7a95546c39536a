# ============================================================================
# load.tcl : views, settings and checks shared by every stage
# ============================================================================

set level      $::env(LEVEL)
set level_dir  $::env(LEVEL_DIR)
set layout_dir $level_dir/layout
set report_dir $level_dir/reports
file mkdir $layout_dir $report_dir

source flow/$level/settings.tcl

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Router options
# ----------------------------------------------------------------------------

# Options beyond OpenROAD's come from the tool layer's hooks, which replace
# these empty defaults.
proc clock_tree_options {} {
  return {}
}

proc repair_design_options {} {
  return {}
}

proc align_track_grid {} {
}

proc repair_after_routing {rounds bottom_layer top_layer} {
}

proc keep_nets_below {names layers} {
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

proc read_timing_views {} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}

# The platform's RC settings give every via a tenth of the resistance that
# the technology LEF states (2 ohm for 20), which sign-off extracts with.
# The fast corner's hold then read 70 ps better in the flow than at
# sign-off, so each cut layer is set back to the LEF's figure.
proc set_cut_resistance {} {
  set channel [open $::env(TECH_LEF)]
  set lines [split [read $channel] \n]
  close $channel
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^LAYER (\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE ([0-9.]+)\s*;} $line -> ohms]} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    } elseif {[regexp {^END (\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
}

proc load_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_cut_resistance
}

# Sign-off times the slow corner on the rules' capacitance scaled up by
# extraction_scale, so a repair on extracted routes that reads the rules as
# they stand works on about a tenth less wire capacitance than is signed
# off. This writes a copy of the rules with the coupling and fringe
# capacitance of every pattern scaled (the distance and the resistance
# columns kept), for the repair to extract with (run r34).
proc scaled_rules {source scale target} {
  set in [open $source]
  set out [open $target w]
  set resistance_only 0
  foreach line [split [read $in] \n] {
    if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
      set resistance_only [expr {$kind eq "RESOVER"}]
    }
    set fields [regexp -all -inline {\S+} $line]
    if {!$resistance_only && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
      lassign $fields distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
    }
    puts $out $line
  }
  close $in
  close $out
  return $target
}

proc load_stage {stage} {
  read_db $::layout_dir/$stage.odb
  read_timing_views
  load_rc
  set_dont_use $::dont_use_cells
}

# After the tree, setup is repaired at the slow corner and hold at both, so
# the slow and the fast views are loaded side by side.
proc load_stage_corners {stage} {
  read_db $::layout_dir/$stage.odb
  define_corners slow fast
  foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(HOLD_LIBS) {
    read_liberty -corner fast $lib
  }
  load_rc
  set_dont_use $::dont_use_cells
}

proc save_stage {stage {def 0}} {
  write_db $::layout_dir/$stage.odb
  if {$def} {
    write_def $::layout_dir/$stage.def
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A pattern that matches nothing is only a warning in the timer, so the
# messages are caught and any such warning stops the stage.
proc read_constraints {mode {repair_limits 1}} {
  set sdc constraints/$::level\_$mode.sdc
  tee -variable messages -quiet [list read_sdc $sdc]
  puts $messages
  set missing [llength [lsearch -all -regexp [split $messages \n] {STA-03(49|6[0-9])|not found}]]
  if {$missing} {
    error "$sdc: $missing constraint objects match nothing"
  }
  # A level may hold its nets to a tighter slew than the library's 2.5 ns
  # while it is built, so that repair buffers the long wires that a weak
  # gate drives. The constraints that are signed off stay as they are, and
  # the final stage writes them without it.
  if {$repair_limits && [info exists ::repair_max_slew]} {
    set_max_transition $::repair_max_slew [current_design]
  }
}

# The core reset clears the registers at the SRAM pins, and a macro samples
# their change at the next clock edge. The repair stages time those paths
# through the clear arcs, as the flat timing check does. Clear arcs to every
# other endpoint stay untimed, as sign-off leaves them.
proc time_reset_to_macros {} {
  set clear_pins [get_pins -quiet */RESET_B]
  if {![llength $clear_pins]} {
    return
  }
  set ::sta_preset_clear_arcs_enabled 1

  # The timer counts the macros among the registers
  set others [concat [all_registers -async_pins] [all_outputs]]
  foreach pin [all_registers -data_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend others $pin
    }
  }
  if {[info exists ::partition_master]} {
    lappend others {*}[get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $::partition_master" *] \
      -filter "direction == input"]
  }
  set_false_path -through $clear_pins -to $others
}

# Once an input delay has a reference pin, the timer lists an input port
# that drives nothing as an unconstrained endpoint.
proc unloaded_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  expr {$net eq "NULL" || [$net getITermCount] == 0}
}

# Every endpoint must be timed. Inputs that only a set_max_delay bounds are
# the asynchronous ones, and are allowed to lack an input delay. A level
# may also list the data pins that such an input reaches directly, which
# the timer leaves unconstrained for want of an input delay. Messages of
# the timer inside the report are not findings.
proc check_constraints {name} {
  tee -variable messages -quiet {check_setup -verbose}
  set file $::report_dir/$name.check_setup.rpt
  set channel [open $file w]
  puts $channel $messages
  close $channel

  # A warning counts in full unless every object under it is excused
  set faults {}
  set heading ""
  set listed 0
  foreach line [concat [split $messages \n] [list "Warning: end"]] {
    if {[regexp {^Warning: (.*)$} $line -> next]} {
      if {$heading ne "" && !$listed} {
        lappend faults $heading
      }
      set heading $next
      set listed 0
      continue
    }
    set object [string trim $line]
    if {$object eq "" || [regexp {^\[(INFO|WARNING) } $object]} {
      continue
    }
    incr listed
    if {[string match "*missing set_input_delay*" $heading] && $object in $::async_inputs} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $heading] && [unloaded_input $object]} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $heading] && [info exists ::async_endpoints] &&
        [llength [lmap pattern $::async_endpoints { expr {[string match $pattern $object] ? 1 : [continue]} }]]} {
      continue
    }
    lappend faults "$heading: $object"
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 20] \n]
    error "check_setup found [llength $faults] unconstrained items, see $file"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance must sit on a supply net
proc check_supply_pins {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr open_pins
        if {$open_pins <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open_pins} {
    error "$open_pins supply pins are not connected"
  }
}

# ----------------------------------------------------------------------------
# Clock tree reports
# ----------------------------------------------------------------------------

# Tree cells between the clock port and a pin, clock gates included
proc clock_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL" && $depth < 64} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    incr depth
    set net NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  return $depth
}

# The insertion delay of a sink is taken midway between its early and late
# arrival of the rising edge, as the port budgets count it.
proc clock_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set head [string map {( \\( ) \\) ^ \\^} "($clock ^) r "]
  if {[regexp "${head}(-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Insertion delay over flops, macro clock pins and partition clock pins, tree
# depth, skew and the slack of port paths, for each corner loaded
proc report_clock_tree {name clock corners {ports 1}} {
  set block [ord::get_db_block]
  set groups {flops {} macros {}}
  set partition [expr {[info exists ::partition_master] ? $::partition_master : ""}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [lindex [get_cells -of_objects $pin] 0] ref_name]
    if {[string match *lgcp* $master]} {
      continue
    }
    if {$master eq $partition} {
      dict lappend groups partitions $pin
    } else {
      dict lappend groups [expr {$master in $::macro_master ? "macros" : "flops"}] $pin
    }
  }

  set report [open $::report_dir/$name.clock.rpt w]
  puts $report "clock $clock"
  puts $report [format "%-6s %-10s %6s %8s %8s %8s %7s" corner sinks count min mean max levels]
  set worst 0.0
  set spread {}
  set both {}
  foreach corner $corners {
    set every {}
    set pin_low ""
    set pin_high ""
    dict for {group pins} $groups {
      set arrivals {}
      set depths {}
      foreach pin $pins {
        set arrival [clock_arrival $pin $corner $clock]
        if {$arrival eq ""} {
          continue
        }
        lappend arrivals $arrival
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        lappend depths [clock_depth [$inst findITerm [get_name [get_property $pin liberty_port]]]]
      }
      if {![llength $arrivals]} {
        continue
      }
      set low  [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $report [format "%-6s %-10s %6d %8.3f %8.3f %8.3f %3d-%-3d" $corner $group [llength $arrivals] \
        $low $mean $high [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
      if {$group eq "partitions"} {
        set pin_low $low
        set pin_high $high
      } else {
        lappend every {*}$arrivals
      }
      if {$corner eq [lindex $corners 0] && ($group eq "partitions" || $partition eq "")} {
        set worst [expr {max($worst, $high)}]
      }
    }
    if {![llength $every]} {
      continue
    }
    set top_low  [tcl::mathfunc::min {*}$every]
    set top_high [tcl::mathfunc::max {*}$every]
    lappend spread $corner [expr {$top_high - $top_low}]

    # The partitions' own sinks follow their clock pins by the insertion
    # that their routed layout measured.
    if {$pin_low ne "" && [dict exists $::partition_sink_latency $corner]} {
      lassign [dict get $::partition_sink_latency $corner] inner_low inner_high
      lappend both $corner [list [expr {min($top_low, $pin_low + $inner_low)}] \
                                 [expr {max($top_high, $pin_high + $inner_high)}]]
    }
  }
  puts $report ""
  foreach {corner skew} $spread {
    puts $report [format "skew over flops and macro pins at %s: %.3f ns" $corner $skew]
  }
  if {$partition eq ""} {
    puts $report [format "latest sink at %s: %.3f ns, limit %.3f ns" [lindex $corners 0] $worst $::cts_latency_limit]
  } elseif {[dict size $groups] > 2} {
    puts $report [format "latest partition clock pin at %s: %.3f ns, limit %.3f ns" [lindex $corners 0] $worst $::cts_latency_limit]
  }
  foreach {corner range} $both {
    lassign $range low high
    puts $report [format "both levels at %s, estimated: insertion %.3f to %.3f ns, skew %.3f ns" \
      $corner $low $high [expr {$high - $low}]]
  }
  puts $report ""

  # The timer's skew also counts the clock gate, whose enable is captured
  # at the gate's own clock pin near the root.
  with_output_to_variable skew [list report_clock_skew -clock $clock -digits 3]
  puts $report "timer skew between joined registers, clock gate included"
  puts $report $skew

  # Port paths, now timed from the propagated clock
  if {$ports} {
    set inputs [all_inputs -no_clocks]
    puts $report [format "%-6s %-5s %-7s %8s  %s" corner check ports slack pin]
    foreach corner $corners {
      foreach check {max min} {
        foreach side {inputs outputs} {
          if {$side eq "inputs"} {
            set path [lindex [find_timing_paths -from $inputs -path_delay $check -scenes $corner -sort_by_slack -group_path_count 1] 0]
            set pin [get_property $path endpoint]
          } else {
            set path [lindex [find_timing_paths -to [all_outputs] -path_delay $check -scenes $corner -sort_by_slack -group_path_count 1] 0]
            set pin [get_property $path startpoint]
          }
          puts $report [format "%-6s %-5s %-7s %8.3f  %s" $corner [expr {$check eq "max" ? "setup" : "hold"}] \
            $side [get_property $path slack] [get_full_name $pin]]
        }
      }
    }
  }
  close $report

  set channel [open $::report_dir/$name.clock.rpt]
  puts [read $channel]
  close $channel
  if {$worst > $::cts_latency_limit} {
    puts "clock tree over its latency limit: $worst ns"
  }
}

# Every clock in a report of its own, the first under the stage's name and
# with the port paths
proc report_clock_trees {name corners} {
  set first 1
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {$first} {
      report_clock_tree $name $clock_name $corners
    } else {
      report_clock_tree $name.$clock_name $clock_name $corners 0
    }
    set first 0
  }
}

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

# Every signal pin must lie on the die edge that its group names
proc check_pin_edges {block pin_edges} {
  set die [$block getDieArea]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $pin_edges $name]} {
      lappend misplaced "$name (in no group)"
      continue
    }
    set box [$bterm getBBox]
    switch [dict get $pin_edges $name] {
      bottom { set on_edge [expr {[$box yMin] == [$die yMin]}] }
      top    { set on_edge [expr {[$box yMax] == [$die yMax]}] }
      left   { set on_edge [expr {[$box xMin] == [$die xMin]}] }
      right  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    }
    if {!$on_edge} {
      lappend misplaced $name
    }
  }
  if {[llength $misplaced]} {
    error "pins off their edges: [lrange $misplaced 0 9]"
  }
}

# Macro clock pins are moved up the built tree by the given number of
# buffer levels, so that a read launches before the capture flops' clock.
# A leaf buffer left without a load is taken out with its net.
proc lift_macro_clocks {levels} {
  set block [ord::get_db_block]
  set lifted 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      for {set level 0} {$level < $levels} {incr level} {
        set net [$iterm getNet]
        set driver {}
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
          break
        }
        set parent [[$driver findITerm A] getNet]
        $iterm disconnect
        $iterm connect $parent
        incr lifted
        set loads 0
        foreach pin [$net getITerms] {
          if {[$pin isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
        }
      }
    }
  }
  puts "macro clock pins lifted: $lifted levels in all"
}
