# ============================================================================
# 6_global.tcl : timing-driven global placement
# ============================================================================

source flow/common/load.tcl
load_stage 5_grid
read_constraints func

global_placement -timing_driven -density $place_density

global_connect
save_stage 6_global
