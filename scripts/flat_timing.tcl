# ============================================================================
# flat_timing.tcl : flat timing of the top and its partitions
# ============================================================================

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set estimate [expr {$::env(FLAT_ESTIMATE) eq "1"}]
set out_dir  $::env(FLAT_DIR)
set session  "$mode $corner"
set verdict_file $out_dir/${mode}_$corner.verdict
set report       $out_dir/${mode}_$corner.rpt
file mkdir $out_dir
file delete $verdict_file $report

set partition_master    fft_engine
set partition_instances {u_engine_0 u_engine_1 u_engine_2 u_engine_3}
set checks              {setup max hold min}

# The verdict line is also kept in a file of its own, which make reads
proc verdict {result text} {
  set line "flat timing $::session: $result, $text"
  set channel [open $::verdict_file w]
  puts $channel $line
  close $channel
  puts $line
}

proc fail {text} {
  verdict FAIL $text
  exit 1
}

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set top_netlist    $::env(FLAT_TOP_NETLIST)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set top_spef       $::env(FLAT_TOP_SPEF)
set engine_spef    $::env(FLAT_ENGINE_SPEF)
set sdc            $::env(FLAT_SDC)

set inputs [list $top_netlist $engine_netlist $engine_spef $sdc {*}$::env(FLAT_LEFS) {*}$::env(FLAT_LIBS)]
if {!$estimate} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}

# Only the session's own corner may be loaded. With a second one beside
# it, a clock's latency up to a divider or a gate is taken from the slow
# corner at the fast one too. The SRAM views name their own temperature,
# so the process and voltage are compared.
set corner_family [join [lrange [split $corner _] 0 1] _]
foreach lib $::env(FLAT_LIBS) {
  if {[string first _${corner_family}_ [file tail $lib]] < 0} {
    fail "$lib is not a view of $corner"
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# The hierarchy is kept so that each partition's parasitics can be read
# under its own instance. Linking names each further placement's module
# after its instance (fft_engine_u_engine_1).
read_verilog $engine_netlist
read_verilog $top_netlist
link_design -hier range_top

foreach instance $partition_instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ni [list $partition_master ${partition_master}_$instance]} {
    fail "$instance is not a placement of $partition_master"
  }
  if {![llength [get_cells -quiet $instance/*]]} {
    fail "$instance holds no cells"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A net, pin or instance of a file that the netlist lacks is only a
# warning in the timer, and means that the file belongs to another layout.
proc read_parasitics {} {
  set commands {}
  foreach instance $::partition_instances {
    lappend commands [list read_spef -path $instance $::engine_spef]
  }
  if {!$::estimate} {
    lappend commands [list read_spef $::top_spef]
  }
  foreach command $commands {
    tee -variable messages -quiet $command
    puts $messages
    set strays [lsearch -all -regexp [split $messages \n] {there is no|has no|not found|is for design}]
    if {[llength $strays]} {
      fail "[lindex $command end] does not match the netlist ([llength $strays] warnings)"
    }
  }
}
read_parasitics

# A driver counts only where its net has a load, because spare cells and
# unread outputs have no wire in either extraction. A name that cannot be
# found counts. Without the top's parasitics only the partitions' own
# drivers are held to full annotation, and their outputs, which reach top
# wires too, are left partial.
proc loaded_drivers {names} {
  set found {}
  foreach name $names {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      lappend found $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend found $name
    }
  }
  return $found
}

# Each driver stands on a line of its own. OpenROAD also lists the loads
# that a partial driver misses, indented further.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    set unannotated_count $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set partial_count $count
  } elseif {$section ne "" && [regexp {^ (\S+)\s*$} $line -> name]} {
    lappend $section $name
  }
}
if {![info exists unannotated_count] || ![info exists partial_count] ||
    $unannotated_count != [llength $unannotated] || $partial_count != [llength $partial]} {
  fail "parasitic annotation report not understood"
}
if {$estimate} {
  set faults [loaded_drivers [lsearch -all -inline -glob $unannotated u_engine_*]]
  set partial_faults {}
} else {
  set faults [loaded_drivers $unannotated]
  set partial_faults [loaded_drivers $partial]
}
if {[llength $faults] || [llength $partial_faults]} {
  puts [join [lrange [concat $faults $partial_faults] 0 19] \n]
  fail "[llength $faults] unannotated and [llength $partial_faults] partially annotated drivers with loads"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival over the registers of both
# levels once the tree is built.
set ::clock_tree_built 1
tee -variable messages -quiet [list read_sdc $sdc]
puts $messages
set missing [llength [lsearch -all -regexp [split $messages \n] {STA-03(49|6[0-9])|not found}]]
if {$missing} {
  fail "$missing constraint objects in $sdc match nothing"
}
set_propagated_clock [all_clocks]

# A load that the constraints set after the parasitics is timed wrongly
# until they are read again.
read_parasitics

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set slack {}
foreach {check path_delay} $checks {
  set wns     [worst_slack -$path_delay]
  set tns     [total_negative_slack -$path_delay]
  set failing [sta::endpoint_violation_count $path_delay]
  if {![string is double -strict $wns] || ![string is double -strict $tns] || ![string is integer -strict $failing]} {
    fail "$check slack not understood: wns '$wns' tns '$tns' failing '$failing'"
  }
  if {abs($wns) > 1e6} {
    fail "no constrained $check path"
  }
  dict set slack $check [list $wns $tns $failing]
}

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

set partition_cells [get_cells $partition_instances]
set boundary_in  [get_pins -of_objects $partition_cells -filter "direction == input && name != clk"]
set boundary_out [get_pins -of_objects $partition_cells -filter "direction == output"]
set top_leaves   [get_cells -filter "full_name !~ u_engine_*" *]
set top_starts   [concat $top_leaves [all_inputs]]
set top_ends     [concat $top_leaves [all_outputs]]

# The worst path to each endpoint, ten endpoints in all
proc worst_paths {path_delay args} {
  set found {}
  foreach path [find_timing_paths {*}$args -path_delay $path_delay -sort_by_slack \
                  -group_path_count 10 -endpoint_path_count 1] {
    lappend found [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return [lrange [lsort -real -index 0 $found] 0 9]
}

proc path_line {path} {
  lassign $path path_slack start end
  format "%8.3f  %-60s %s" $path_slack $start $end
}

# Tables of every group, and the worst path of each group
set tables {}
proc add_group {check group title paths} {
  lappend ::tables "$check, $title" [format "  %8s  %-60s %s" slack startpoint endpoint]
  foreach path $paths {
    lappend ::tables "  [path_line $path]"
  }
  if {![llength $paths]} {
    lappend ::tables "  no path"
  }
  lappend ::tables ""
  if {![llength $paths]} {
    return
  }
  if {![dict exists $::worst $check $group] || [lindex $paths 0 0] < [lindex [dict get $::worst $check $group] 0]} {
    dict set ::worst $check $group [lindex $paths 0]
  }
}

set worst {}
foreach {check path_delay} $checks {
  add_group $check in "into the partitions" [worst_paths $path_delay -through $boundary_in]
  add_group $check out "out of the partitions" [worst_paths $path_delay -through $boundary_out]
  add_group $check top "inside the top" [worst_paths $path_delay -from $top_starts -to $top_ends]
  foreach instance $partition_instances {
    set leaves [get_cells $instance/*]
    add_group $check partition "inside $instance" [worst_paths $path_delay -from $leaves -to $leaves]
  }
}

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

# The worst setup and hold path of each class of the speed grade's budget
# (Specification, section 17.2). A class that finds no path is shown as
# such, because a renamed register would otherwise drop out unseen.
set macros     [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set top_macros {}
set part_macros {}
foreach macro $macros {
  if {[string match u_engine_* [get_full_name $macro]]} {
    lappend part_macros $macro
  } else {
    lappend top_macros $macro
  }
}
proc macro_pins {cells pattern} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == $pattern"]
  }
  return $pins
}
proc data_inputs {cells} {
  set pins {}
  foreach pin [macro_pins $cells input] {
    if {![string match *CLK [get_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}
set clock_ports [get_ports -quiet {clk hclk}]
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend data_inputs $port
  }
}
set feed_cells [get_cells -quiet u_feed_*]
set gate_enables [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"] \
  -filter "name == GATE"]

set classes [list \
  "macro read, top"            [list -through [macro_pins $top_macros output]] \
  "macro read, partition"      [list -through [macro_pins $part_macros output]] \
  "macro inputs, top"          [list -to [data_inputs $top_macros]] \
  "macro inputs, partition"    [list -to [data_inputs $part_macros]] \
  "into the partitions"        [list -through $boundary_in] \
  "out of the partitions"      [list -through $boundary_out] \
  "top inputs"                 [list -from $data_inputs] \
  "top outputs"                [list -to [all_outputs]] \
  "engine feeds"               [list -to $feed_cells] \
  "clock-gate enables"         [list -to $gate_enables] \
  "core to fabric"             [list -from [get_clocks clk] -to [get_clocks hclk]] \
  "fabric to core"             [list -from [get_clocks hclk] -to [get_clocks clk]]]

set class_lines [list [format "  %-24s %8s %8s  %s" class setup hold "worst setup path"]]
foreach {title selection} $classes {
  set figures {}
  set setup_path {}
  foreach {check path_delay} $checks {
    set paths {}
    if {[llength [lindex $selection 1]]} {
      set paths [worst_paths $path_delay {*}$selection]
    }
    if {[llength $paths]} {
      lappend figures [format "%8.3f" [lindex $paths 0 0]]
      if {$check eq "setup"} {
        set setup_path "[lindex $paths 0 1] -> [lindex $paths 0 2]"
      }
    } else {
      lappend figures [format "%8s" none]
    }
  }
  lappend class_lines [format "  %-24s %s %s  %s" $title {*}$figures $setup_path]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set groups {in "into partitions" out "out of partitions" top "inside the top" partition "inside a partition"}

set channel [open $report w]
puts $channel "mode $mode, corner $corner, setup and hold, propagated clocks"
puts $channel [expr {$estimate ? "partitions extracted, top without parasitics (estimate)" : "both levels extracted"}]
puts $channel "drivers without parasitics $unannotated_count, in part $partial_count,\
  [expr {$estimate ? "none with loads inside the partitions" : "none of them with loads"}]"
puts $channel ""
foreach {role file} [list "top netlist" $top_netlist "top parasitics" [expr {$estimate ? "none" : $top_spef}] \
                       "partition netlist" $engine_netlist "partition parasitics" $engine_spef constraints $sdc] {
  puts $channel [format "%-21s %s" $role $file]
}
puts $channel ""
puts $channel [format "%-6s %9s %9s %9s" check wns tns failing]
foreach {check path_delay} $checks {
  puts $channel [format "%-6s %9.3f %9.3f %9d" $check {*}[dict get $slack $check]]
}
puts $channel ""
puts $channel "worst path of each group"
puts $channel [format "  %-6s %-19s %8s  %-60s %s" check group slack startpoint endpoint]
foreach {check path_delay} $checks {
  foreach {group title} $groups {
    if {[dict exists $worst $check $group]} {
      puts $channel [format "  %-6s %-19s %s" $check $title [path_line [dict get $worst $check $group]]]
    } else {
      puts $channel [format "  %-6s %-19s %8s" $check $title none]
    }
  }
}
puts $channel ""
puts $channel "worst path of each class"
puts $channel [join $class_lines \n]
puts $channel ""
puts $channel [join $tables \n]
close $channel

# Worst paths across the boundary in full
foreach {check path_delay} $checks {
  foreach side {boundary_in boundary_out} {
    report_checks -through [set $side] -path_delay $path_delay -fields {slew capacitance fanout} \
      -digits 3 >> $report
  }
}

# ----------------------------------------------------------------------------
# Core reset to the SRAM pins
# ----------------------------------------------------------------------------

# The core reset clears the registers that drive SRAM pins, and the timer
# follows a clear arc on to the register's output only when asked to. The
# paths from the reset's source through those arcs to every SRAM input are
# timed here, after the checks above. In shift mode the synchronizers are
# bypassed, so the source is the rst_n port, whose hold is false by the
# mode's constraints.
set ::sta_preset_clear_arcs_enabled 1
if {$mode eq "func"} {
  set reset_sources [get_cells -quiet -hierarchical -filter "full_name =~ u_core_reset*stage2*"]
  foreach instance $partition_instances {
    lappend reset_sources {*}[get_cells -quiet $instance/* -filter "full_name =~ */u_reset_sync*stage2*"]
  }
  set source_count [expr {1 + [llength $partition_instances]}]
  set reset_checks $checks
} else {
  set reset_sources [get_ports rst_n]
  set source_count 1
  set reset_checks {setup max}
}
if {[llength $reset_sources] != $source_count} {
  fail "core reset synchronizers not found ([llength $reset_sources] of $source_count)"
}
set clear_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "is_sequential == true"] \
  -filter "name == RESET_B || name == SET_B"]
set sram_inputs [data_inputs $macros]

set reset_lines [list [format "  %-6s %8s  %-60s %s" check slack startpoint endpoint]]
set reset_figures {}
foreach {check path_delay} $reset_checks {
  set reached 0
  set worst_reset {}
  set worst_level {}
  foreach path [find_timing_paths -from $reset_sources -through $clear_pins -to $sram_inputs \
                  -path_delay $path_delay -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    incr reached
    set line [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    if {![llength $worst_reset] || [lindex $line 0] < [lindex $worst_reset 0]} {
      set worst_reset $line
    }
    set level [expr {[string match u_engine_* [lindex $line 2]] ? "partition" : "top"}]
    if {![dict exists $worst_level $level] || [lindex $line 0] < [lindex [dict get $worst_level $level] 0]} {
      dict set worst_level $level $line
    }
  }
  if {!$reached} {
    fail "no $check path from the core reset through a clear arc to an SRAM pin"
  }
  foreach level {top partition} {
    if {[dict exists $worst_level $level]} {
      lappend reset_lines "  [format %-6s $check] [path_line [dict get $worst_level $level]]"
    } else {
      lappend reset_lines "  [format %-6s $check] [format %8s none]  $level SRAM pins"
    }
  }
  lappend reset_figures [format "%s %.3f (%d pins)" $check [lindex $worst_reset 0] $reached]
  if {[lindex $worst_reset 0] < 0} {
    set reset_negative 1
  }
  report_checks -from $reset_sources -through $clear_pins -to $sram_inputs -path_delay $path_delay \
    -fields {slew capacitance fanout} -digits 3 >> $report
}
set reset_summary "reset to SRAM pins [join $reset_figures {, }]"

set channel [open $report a]
puts $channel ""
puts $channel "core reset through clear arcs to SRAM pins, from [join [lmap source $reset_sources {get_full_name $source}] {, }]"
puts $channel [join $reset_lines \n]
close $channel

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set parts {}
set empty 0
set negative 0
foreach {check path_delay} $checks {
  lassign [dict get $slack $check] wns tns failing
  set figures {}
  foreach {group title} {in into out "out of" top top partition partition} {
    if {[dict exists $worst $check $group]} {
      lappend figures [format "%s %.3f" $title [lindex [dict get $worst $check $group] 0]]
    } else {
      lappend figures "$title none"
      set empty 1
    }
  }
  lappend parts [format "%s wns %.3f tns %.3f failing %d (%s)" $check $wns $tns $failing [join $figures ", "]]
  if {$wns < 0} {
    set negative 1
  }
}
lappend parts $reset_summary
if {[info exists reset_negative]} {
  set negative 1
}
set summary [join $parts "; "]
if {$empty} {
  fail "a group of paths is empty, so the levels are not joined: $summary"
}
if {$negative} {
  fail $summary
}
if {$estimate} {
  verdict ESTIMATE "$summary, top without parasitics"
} else {
  verdict PASS $summary
}
