# ============================================================================
# 11_abstract.tcl : partition LEF and one timing view per corner
# ============================================================================

source flow/common/load.tcl
set corner $::env(CORNER)
load_stage 9_repair

# The views are written from the functional constraints less the input
# drivers, which would otherwise be counted into every arc of the view.
set abstract_dir $level_dir/abstract
file mkdir $abstract_dir
set source [open constraints/${level}_func.sdc]
set copy   [open $abstract_dir/${level}_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $abstract_dir/${level}_views.sdc

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/${level}_$corner.lib

if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
