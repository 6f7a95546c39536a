# ============================================================================
# 12_clock_tree.tcl : top clock tree with one delay at its root
# ============================================================================

source flow/common/load.tcl
load_stage_corners 9_repair
read_constraints func

estimate_parasitics -placement

set block    [ord::get_db_block]
set root_net [[$block findBTerm [lindex $pin_clock 0]] getNet]

# Mean clock arrival over pins
proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival [get_full_name $pin] $corner clk]}]
  }
  expr {$sum / [llength $pins]}
}

# Earliest and latest sink behind a partition clock pin, from the timing
# view's clock tree paths at the slew the pin sees
proc view_sink_latency {view slew} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set latency {}
  foreach kind {min max} {
    set table {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
    regexp [string map [list KIND $kind] $table] $text -> template values
    set axis {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}
    regexp [string map [list TEMPLATE $template] $axis] $text -> index
    set slews  [split $index ,]
    set delays [split $values ,]
    set last [expr {[llength $slews] - 2}]
    for {set step 0} {$step < $last && $slew > [lindex $slews $step+1]} {incr step} {}
    lassign [lrange $slews $step $step+1] low high
    lassign [lrange $delays $step $step+1] early late
    lappend latency [expr {$early + ($late - $early) * ($slew - $low) / ($high - $low)}]
  }
  return $latency
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The partition clock pins leave the root net while the top tree is built.
# On it, they make the tree builder pad every branch of the top out to the
# inner latency of the partitions, leaf by leaf.
set partition_iterms {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
    lappend partition_iterms $iterm
  }
}
foreach iterm $partition_iterms {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Top tree
# ----------------------------------------------------------------------------

set ndr_options {}
if {[info exists cts_ndr]} {
  set ndr_options [list -apply_ndr $cts_ndr]
}

set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer
clock_tree_synthesis {*}$ndr_options \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  {*}[clock_tree_options]

report_cts -out_file $report_dir/12_clock_tree.cts.rpt

detailed_placement
estimate_parasitics -placement

# Root pins of the top tree
set top_root {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend top_root [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set root_inst [$block findInst [get_full_name [get_cells -of_objects [lindex $top_root 0]]]]
set root_x    [expr {[lindex [$root_inst getLocation] 0] / 1000.0}]
set root_y    [expr {[lindex [$root_inst getLocation] 1] / 1000.0}]

# ----------------------------------------------------------------------------
# Partition branch
# ----------------------------------------------------------------------------

# The partitions hang on a branch that starts beside the root of the top
# tree and shares the wire from the clock pin. The top tree is held while
# the branch is built, or the tree builder resizes and rebalances it.
foreach iterm $partition_iterms {
  $iterm connect $root_net
}
set partition_pins [lmap iterm $partition_iterms {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]

set branch [insert_buffer -buffer_cell $partition_root_buffer -load_pins $partition_pins \
  -buffer_name clk_partitions -net_name clk_partitions -location [list $root_x $root_y]]
set branch_net [get_name [get_nets -of_objects [get_pins [get_name $branch]/X]]]

set top_tree [get_cells clkbuf*]
set_dont_touch $top_tree
set_cts_config -buf_list $partition_buffers -root_buf $partition_root_buffer
clock_tree_synthesis {*}$ndr_options \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -clk_nets $branch_net \
  {*}[clock_tree_options]
unset_dont_touch $top_tree

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Root delay
# ----------------------------------------------------------------------------

# The slow corner is extracted at a larger capacitance than the estimates
# take and the fast one at a smaller (extraction_scale). Weak leaves of the
# top tree feel that far more than the strong partition branch does, and
# the estimates take the same scale while the delay is sized.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $channel] \n]
close $channel
foreach corner {slow fast} {
  foreach line $rc_lines {
    if {[regexp {^(set_\w+_rc .*-capacitance) (\S+)(.*)$} $line -> head capacitance tail]} {
      {*}$head [expr {$capacitance * [dict get $extraction_scale $corner]}] {*}$tail -corner $corner
    }
  }
}
estimate_parasitics -placement

# Flops and macro pins of the top
set top_sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend top_sinks $pin
  }
}

# Target in the middle of the partition sink window
foreach corner {slow fast} {
  set top_latency($corner) [expr {[mean_arrival $top_sinks $corner] - [mean_arrival $top_root $corner]}]
  set view [lsearch -inline [expr {$corner eq "slow" ? $::env(LIBS) : $::env(HOLD_LIBS)}] *$partition_master\_*]
  with_output_to_variable slews [list report_slews -scenes $corner -digits 4 [lindex $partition_pins 0]]
  regexp {\^ [0-9.]+:([0-9.]+)} $slews -> slew
  set inner($corner)  [view_sink_latency $view $slew]
  set target($corner) [expr {[mean_arrival $partition_pins $corner] + ([tcl::mathop::+ {*}$inner($corner)] / 2)}]
}

proc top_arrival {corner} {
  expr {[mean_arrival $::top_root $corner] + $::top_latency($corner)}
}

# Delay cells go in front of the top tree one at a time, until a further
# cell brings the top sinks no nearer the target at the slow corner. Each
# takes the size that comes nearest short of the target, or else nearest
# past it.
set chain_loads $top_root
set chain {}
while {1} {
  set miss [expr {$target(slow) - [top_arrival slow]}]
  set added [insert_buffer -buffer_cell [lindex $root_delay_cells 0] -load_pins $chain_loads \
    -buffer_name clk_root_delay -net_name clk_root_delay -location [list $root_x $root_y]]
  estimate_parasitics -placement
  set short {}
  set past {}
  foreach cell $root_delay_cells {
    replace_cell $added $cell
    set left [expr {$target(slow) - [top_arrival slow]}]
    if {abs($left) >= abs($miss)} {
      continue
    }
    if {$left >= 0} {
      lappend short [list $cell $left]
    } else {
      lappend past [list $cell [expr {-$left}]]
    }
  }
  set choice [lindex [lsort -real -index 1 [expr {[llength $short] ? $short : $past}]] 0 0]
  if {$choice eq ""} {
    remove_buffers $added
    break
  }
  replace_cell $added $choice
  lappend chain $added
  set chain_loads [get_pins [get_name $added]/A]
}
set_dont_touch $chain

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# The macro read leaves about a quarter of a nanosecond at 6.25 ns, so the
# macros launch a level of the tree ahead of their capture flops
# (Specification, section 17.4).
lift_macro_clocks $macro_clock_lift
estimate_parasitics -placement

detailed_placement
global_connect
check_placement -verbose -report_file_name $report_dir/12_clock_tree.placement.rpt
check_supply_pins

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "%-5s partition sinks %.3f to %.3f ns after their pins, top sinks %.3f ns, target %.3f ns" \
    $corner {*}$inner($corner) [top_arrival $corner] $target($corner)]
}
puts "root delay: [llength $chain] cells, [lmap inst $chain {get_property $inst ref_name}]"

save_stage 12_clock_tree
