# ============================================================================
# handoff_extract.tcl : sign-off parasitics of a routed level
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The layout is read afresh, so every cut layer keeps the resistance that
# the technology LEF states. The router's own extraction is not used here,
# because its clock nets differ from sign-off's by about a tenth and the
# register nearest the mean arrival moves with them.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $out_dir/${level}_nominal.spef
write_spef $nominal

set channel [open $nominal]
set text [read $channel]
close $channel
file delete $nominal

# A slash in a flat name would be read as a level of hierarchy
set head [string range $text 0 [string first "*D_NET" $text]]
if {[regexp -line {^\*[0-9]+ \S*[^\\\s]/} $head]} {
  regsub -line {^\*DIVIDER /} $text {*DIVIDER |} text
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  set scale ""
  foreach {role factor} $extraction_scale {
    if {[string match $role* $corner]} {
      set scale $factor
    }
  }
  if {$scale eq ""} {
    error "no capacitance scale for $corner in extraction_scale"
  }
  set channel [open $out_dir/${level}_$corner.spef w]
  puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $channel
}
