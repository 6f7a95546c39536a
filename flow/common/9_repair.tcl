# ============================================================================
# 9_repair.tcl : electrical and setup repair before the clock tree
# ============================================================================

source flow/common/load.tcl
load_stage 8_detail
read_constraints func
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

detailed_placement
global_connect
check_placement -verbose -report_file_name $report_dir/9_repair.placement.rpt
check_supply_pins

report_worst_slack -max
report_tns

save_stage 9_repair 1
write_verilog $layout_dir/9_repair.v
