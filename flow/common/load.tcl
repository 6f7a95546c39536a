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

proc load_stage {stage} {
  read_db $::layout_dir/$stage.odb
  read_timing_views
  source $::env(PLATFORM_DIR)/setRC.tcl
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
proc read_constraints {mode} {
  set sdc constraints/$::level\_$mode.sdc
  tee -variable messages -quiet [list read_sdc $sdc]
  puts $messages
  set missing [llength [lsearch -all -regexp [split $messages \n] {STA-03(49|6[0-9])|not found}]]
  if {$missing} {
    error "$sdc: $missing constraint objects match nothing"
  }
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
