# ============================================================================
# 17_abstract.tcl : partition LEF and one timing view per corner
# ============================================================================

source flow/common/load.tcl
set corner $::env(CORNER)
load_stage 16_final

# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output.
read_spef $level_dir/final/${level}_$corner.spef

# The views are written from the functional constraints less the input
# drivers, which would otherwise be counted into every arc of the view.
set abstract_dir $level_dir/abstract
file mkdir $abstract_dir
set source [open constraints/${level}_func.sdc]
set copy   [open $abstract_dir/${level}_$corner.views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $copy $line
  }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $abstract_dir/${level}_$corner.views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/${level}_$corner.lib

if {[string match slow* $corner]} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
