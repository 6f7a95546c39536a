# ============================================================================
# 10_report.tcl : placed timing of one mode at the slow corner
# ============================================================================

source flow/common/load.tcl
set mode $::env(MODE)
load_stage 9_repair
read_constraints $mode
check_constraints 10_report.$mode

estimate_parasitics -placement

set report $report_dir/10_report.$mode.rpt
set macro_outputs {}
foreach master $macro_master {
  lappend macro_outputs {*}[get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] \
    -filter "direction == output"]
}

set channel [open $report w]
puts $channel "mode $mode, corner slow_1p08V_125C, ideal clocks, placement parasitics"
close $channel

report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_checks -path_delay max -from $macro_outputs -group_path_count 5 -digits 3 >> $report

# Paths into and out of the hardened partitions
if {[info exists partition_master]} {
  set partitions [get_cells -filter "ref_name == $partition_master"]
  report_checks -path_delay max -to [get_pins -of_objects $partitions -filter "direction == input"] \
    -group_path_count 5 -digits 3 >> $report
  report_checks -path_delay max -from [get_pins -of_objects $partitions -filter "direction == output"] \
    -group_path_count 5 -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "[format %-6s $mode] wns [format %.3f [worst_slack -max]] tns [format %.3f [total_negative_slack -max]] hold [format %.3f [worst_slack -min]]"
