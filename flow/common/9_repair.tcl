# ============================================================================
# 9_repair.tcl : electrical and setup repair before the clock tree
# ============================================================================

source flow/common/load.tcl
load_stage 8_detail
read_constraints func
time_reset_to_macros
check_constraints 9_repair

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

# scan_en is held by case analysis in both modes, yet it reaches every
# flop and clock gate, so its net is buffered like any other.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin {*}[repair_design_options]

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $repair_setup_margin

# Repair strings small buffers one after another along a long, wide net
# and then fails on it. Those behind the named sources are taken out, the
# nets are buffered again by load and length, and setup is repaired by
# sizing alone (run r32).
if {[info exists chain_sources]} {
  set chain_cells {}
  foreach pattern $chain_sources {
    foreach pin [get_pins -quiet $pattern] {
      set front [get_nets -of_objects $pin]
      while {[llength $front]} {
        set next {}
        foreach net $front {
          foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[string match rebuffer* [get_name $cell]] && [lsearch -exact $chain_cells [get_name $cell]] < 0} {
              lappend chain_cells [get_name $cell]
              lappend next [get_nets -of_objects [get_pins [get_name $cell]/X]]
            }
          }
        }
        set front $next
      }
    }
  }
  puts "repair chains taken out: [llength $chain_cells]"
  if {[llength $chain_cells]} {
    remove_buffers {*}$chain_cells
    estimate_parasitics -placement
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin {*}[repair_design_options]
    repair_timing -setup -setup_margin $repair_setup_margin -skip_buffering
  }
}

detailed_placement
global_connect
check_placement -verbose -report_file_name $report_dir/9_repair.placement.rpt
check_supply_pins

report_worst_slack -max
report_tns

save_stage 9_repair 1
write_verilog $layout_dir/9_repair.v
