# Scan paths of a stitched layout, shared by the ECO's stitching and its
# chain report. Between two chain members there may be buffers, hold delay
# cells and inverter pairs that repair put there.

proc is_scan_path_cell {master} {
  return [expr {[string match BUFx* $master] || [string match HB* $master] || [string match INVx* $master]}]
}

# the scan input (SI, or a lockup latch's D) that a net reaches
proc scan_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
      return $iterm
    }
    if {[is_scan_path_cell $master]} {
      set found [scan_sink [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
