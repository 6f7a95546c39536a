# ============================================================================
# 3_macros.tcl : delay-line macros stacked at the north edge
# ============================================================================

source flow/common/load.tcl
load_stage 2_scan_swap

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 2} {
  error "expected two $macro_master instances, found [llength $macros]"
}
lassign $macros upper lower

set master [$upper getMaster]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

proc snap {value step origin} {
  expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

set x [snap [expr {($core_llx + $core_urx - $macro_width) / 2}] $track_pitch_x 0]

# The upper macro's pins are on its south edge in R0, the lower one's on
# its north edge in MX, with the channel between them.
set upper_y [snap [expr {$core_ury - $macro_height}] $row_height $core_lly]
set lower_y [snap [expr {$upper_y - $macro_channel - $macro_height}] $row_height $core_lly]

place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0 -exact
place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation MX -exact
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are cut under the macros, and hard blockages keep cells off the
# macro edges: wide on the outer sides, narrow along the pin edges so the
# capture flops sit right against the read data pins.
cut_rows -halo_width_x $macro_halo_pins -halo_width_y $macro_halo_pins

proc keepout {inst west south east north} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set llx [expr {max([$box xMin] / double($dbu) - $west,  [$core xMin] / double($dbu))}]
  set lly [expr {max([$box yMin] / double($dbu) - $south, [$core yMin] / double($dbu))}]
  set urx [expr {min([$box xMax] / double($dbu) + $east,  [$core xMax] / double($dbu))}]
  set ury [expr {min([$box yMax] / double($dbu) + $north, [$core yMax] / double($dbu))}]
  create_blockage -region [list $llx $lly $urx $ury] -inst [$inst getName]
}

keepout $upper $macro_halo_outer $macro_halo_pins  $macro_halo_outer $macro_halo_outer
keepout $lower $macro_halo_outer $macro_halo_outer $macro_halo_outer $macro_halo_pins

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni $macro_orients_legal} {
    lappend faults "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
}
set upper_box [$upper getBBox]
set lower_box [$lower getBBox]
if {[$lower_box yMax] > [$upper_box yMin]} {
  lappend faults "the macros overlap"
}
if {[llength $faults]} {
  error "illegal macro placement: [join $faults {; }]"
}

puts [format "macros at x %.2f, y %.2f (R0) and %.2f (MX), channel %.2f um" \
  $x $upper_y $lower_y [expr {double([$upper_box yMin] - [$lower_box yMax]) / $dbu}]]

save_stage 3_macros
