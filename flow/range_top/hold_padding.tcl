# ============================================================================
# hold_padding.tcl : SRAM inputs that get a hold delay cell
# ============================================================================

# One delay cell for each SRAM input that logic drives, clock pins aside
proc hold_padded_pins {block masters} {
  set pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] ||
          [string match *CLK* [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        incr pins
      }
    }
  }
  return $pins
}
