# ============================================================================
# 13_clock_repair.tcl : setup and hold repair on the built tree
# ============================================================================

source flow/common/load.tcl
load_stage_corners 12_clock_tree

# The port budgets count from the mean arrival at the registers once the
# tree stands, so the constraints are read again with the tree marked built.
set ::clock_tree_built 1
read_constraints func
time_reset_to_macros
check_constraints 13_clock_repair

estimate_parasitics -placement
report_clock_trees 13_clock_repair.before {slow fast}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every switching port meets a buffer of its own, which the top can count
# on; ports held by case analysis keep their buffer trees from placement.
buffer_ports -inputs -outputs

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin {*}[repair_design_options]
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

detailed_placement
global_connect
check_placement -verbose -report_file_name $report_dir/13_clock_repair.placement.rpt
check_supply_pins

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_trees 13_clock_repair {slow fast}

set report $report_dir/13_clock_repair.timing.rpt
file delete $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner {slow fast} {
  puts [format "%-5s setup %.3f tns %.3f hold %.3f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

save_stage 13_clock_repair
