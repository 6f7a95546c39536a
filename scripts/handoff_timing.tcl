# ============================================================================
# handoff_timing.tcl : port timing of a routed level under one SDC
# ============================================================================

set level     $::env(LEVEL)
set report    $::env(REPORT)
set effective $::env(EFFECTIVE)
set reference [expr {[info exists ::env(REFERENCE)] && $::env(REFERENCE) eq "1"}]
file delete $report $effective

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}

# The reference session reads the layout, as sign-off does, because its
# mean arrival leaves out the macros that only the layout marks as blocks.
# The check reads the netlist that goes into the hand-off.
if {$reference} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $level
}

proc read_parasitics {} {
  set divider /
  set channel [open $::env(SPEF)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER (\S)} $line -> divider] || [string match "\*D_NET*" $line]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $::env(SPEF)
  sta::set_path_divider /
}
read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The project's SDC asks for the mean arrival once the tree is built. Like
# sign-off, the session then propagates every clock and reads the
# parasitics again, because the arrivals asked for inside the SDC leave
# each net's reduced model behind.
if {$reference} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(SDC)]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  read_parasitics
} else {
  read_sdc $::env(SDC)
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
      error "$::env(SDC) defined $command"
    }
  }
  if {[namespace exists ::clock_arrival]} {
    error "$::env(SDC) loaded the clock_arrival namespace"
  }
}

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

write_sdc $effective

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc flat {text} {
  string trim [regsub -all {\s+} $text " "]
}

set channel [open $effective]
set constraints [read $channel]
close $channel
set rows {}
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]*)\}\][^\n]*-reference_pin \[get_pins \{([^\}]*)\}\]} $constraints] {
  with_output_to_variable arrival [list report_arrival -digits 6 [get_pins $pin]]
  lappend rows "reference | $clock | $pin | [flat $arrival]"
}
set rows [lsort -unique $rows]

# The worst path from an input or to an output, because a port's own slack
# is propagated back from every endpoint and differed by 0.05 ps between
# two timers that agreed on every path.
proc worst_slack {port side} {
  set end [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $end $port -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  format %.6f $worst
}

set ports {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction in {power ground}} {
    continue
  }
  set row [list port [get_full_name $port] $direction [worst_slack $port max] [worst_slack $port min]]
  with_output_to_variable arrival [list report_arrival -digits 6 $port]
  lappend row [flat $arrival]
  if {$direction ne "input"} {
    with_output_to_variable required [list report_required -digits 6 $port]
    lappend row [flat $required]
  }
  lappend ports [join $row " | "]
}

set channel [open $report w]
puts $channel [join [concat $rows [lsort $ports]] \n]
close $channel
puts "handoff timing: [llength $rows] references and [llength $ports] ports in $report"
