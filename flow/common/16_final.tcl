# ============================================================================
# 16_final.tcl : fill, checks, final database, netlist and parasitics
# ============================================================================

source flow/common/load.tcl
load_stage_corners 15_detail_route
set ::clock_tree_built 1
read_constraints func 0

set final_dir $level_dir/final
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/16_final.placement.rpt
check_supply_pins

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

drt::check_drc -output_file $report_dir/16_final.drc.rpt
set antennas [check_antennas -report_file $report_dir/16_final.antenna.rpt]
puts "antenna violations: $antennas"

# ----------------------------------------------------------------------------
# Database, layout and netlist
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
save_stage 16_final
write_def $final_dir/$level.def
write_verilog -remove_cells $fill_cells $final_dir/$level.v
write_sdc $final_dir/$level.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/${level}_nominal.spef

set channel [open $final_dir/${level}_nominal.spef]
set nominal [read $channel]
close $channel
file delete $final_dir/${level}_nominal.spef
foreach corner $::env(CORNERS) {
  foreach {role scale} $extraction_scale {
    if {[string match $role* $corner]} {
      set channel [open $final_dir/${level}_$corner.spef w]
      puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
      close $channel
    }
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/${level}_[lsearch -inline $::env(CORNERS) $corner*].spef
}
report_clock_trees 16_final {slow fast}

set report $report_dir/16_final.timing.rpt
file delete $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 >> $report
  puts [format "extracted, %-5s setup %.3f tns %.3f hold %.3f tns %.3f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
