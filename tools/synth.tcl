# ============================================================================
# synth.tcl : gatesyn script for one level of the design
# ============================================================================

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set netlist    $::env(SYNTH_NETLIST)
set sdc_file   $::env(SYNTH_SDC)
set sources    $::env(SYNTH_SOURCES)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, because the first library sets the units
read_liberty $::env(STDCELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Scan flops are swapped in after the floorplan, so the netlist holds plain
# flops only. Latches, three-state drivers and the platform's barred cells
# are kept out as well.
set_dont_use {
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1
  sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A register stores the RTL's value, never its complement, and constant or
# equal registers stay, so that register names match the RTL one to one
# for equivalence checking and the spare configuration flops survive.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc_file

# The clock gates are instantiated by hand and must stay, even where an
# enable is constant.
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set_dont_touch $gate
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A level may ask for a higher effort, which searches longer for the
# smaller netlist at the same period.
set effort [expr {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne "" ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out_dir/stages

write_netlist $netlist

report_results                > $out_dir/results.txt
report_cell_usage             > $out_dir/cells.txt
report_design_area            > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20  > $out_dir/paths.txt
report_memories               > $out_dir/memories.txt
