# Check a placed Vicosa-CBR DEF against the floorplan and scan targets

source scripts/check_common.tcl

# utilization
# The outline is sized at the starting utilization before the scan swap.
# Scan flops, taps and repair add to that, up to the placed ceiling that
# still leaves room for the tree and routing.
set max_utilization $placed_utilization_max
set used_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$used_area / $core_area}]
set faults {}
if {$utilization < $target_utilization - 0.01 || $utilization > $max_utilization} {
  lappend faults [format "%.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $max_utilization}]]
}
result utilization $faults [format "%.1f%% of %.0f um2" [expr {100 * $utilization}] $core_area]

# keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set faults {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend faults "[$inst getName] in the halo of [$macro getName]"
    }
  }
}
result keep-outs $faults "no cell within $macro_halo um of [llength $macros] macros"

# pins
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc check_row {names edge layer pitch} {
  set faults {}
  set previous ""
  foreach name $names {
    set box [pin_box $name]
    if {![llength $box]} {
      lappend faults "$name has no pin"
      continue
    }
    lassign $box pin_layer x1 y1 x2 y2
    if {$pin_layer ne $layer} {
      lappend faults "$name on $pin_layer"
    }
    if {$edge eq "south" && $y1 != [$::die yMin]} {
      lappend faults "$name off the south edge"
    }
    if {$edge eq "west" && $x1 != [$::die xMin]} {
      lappend faults "$name off the west edge"
    }
    set position [expr {$edge eq "south" ? ($x1 + $x2) / 2 : -($y1 + $y2) / 2}]
    if {$previous ne "" && $position - $previous != round($pitch * $::dbu)} {
      lappend faults [format "%s %.3f um after the pin before" $name [um [expr {$position - $previous}]]]
    }
    set previous $position
  }
  return $faults
}

set ingress [ordered_ports $ingress_order]
set egress [ordered_ports $egress_order]
set west [ordered_ports $west_order]
result "south ingress" [check_row $ingress south $south_layer $ingress_pitch] \
  "[llength $ingress] pins at $ingress_pitch um on $south_layer"
result "south egress" [check_row $egress south $south_layer $egress_pitch] \
  "[llength $egress] pins at $egress_pitch um on $south_layer"
result "west" [check_row $west west $west_layer $west_pitch] \
  "[llength $west] pins at $west_pitch um on $west_layer"

set faults [check_row $centre_order south $south_layer $ingress_pitch]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
lassign [pin_box clk_root] - x1 - x2
if {($x1 + $x2) / 2 != $centre} {
  lappend faults [format "clk_root %.3f um from the centre" [um [expr {($x1 + $x2) / 2 - $centre}]]]
}
lassign [pin_box [lindex $ingress end]] - x1 - x2
lassign [pin_box div_sync] - u1 - u2
lassign [pin_box [lindex $egress 0]] - v1 - v2
if {!($x2 < $centre && $u2 < $v1 && $u1 > $centre)} {
  lappend faults "the centre pins are not between channel 1 and the egress"
}
result centre $faults [format "clk_root at x = %.3f um, the die centre" [um $centre]]

# macro orientation and edges
set faults {}
foreach macro $macros {
  set name [string map {\\ {}} [$macro getName]]
  set master [[$macro getMaster] getName]
  regexp {\[(\d+)\]} $name -> index
  switch $master {
    fakeram_256x64 {
      set expected [expr {[string match *high* $name] ? "MY" : "R0"}]
      # at least bank_top_gap down, and at most the 8 rows more that put
      # the pins on the M4 tracks
      set gap [expr {[$core yMax] - [[$macro getBBox] yMax] - round($bank_top_gap * $dbu)}]
      if {$gap < 0 || $gap >= 8 * round($row_height * $dbu)} {
        lappend faults "$name is not $bank_top_gap um below the north edge"
      }
    }
    fakeregfile_64x64 {
      set expected [expr {$index == 0 ? "MY" : "R0"}]
    }
    fakeram7_256x32 {
      set expected R0
      if {[$core xMax] - [[$macro getBBox] xMax] >= round($site_width * $dbu)} {
        lappend faults "$name is off the east edge"
      }
    }
  }
  if {[$macro getOrient] ne $expected} {
    lappend faults "$name is [$macro getOrient], not $expected"
  }
}
result macros $faults "[llength $macros] macros in their orientations and at their edges"

# macro pins on the M4 tracks
# The router finds no access to a macro pin off its track, so a macro row
# that misses the grid only shows in detailed routing.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_origin [lindex [$grid getGridY] 0]
set track_step [expr {[lindex [$grid getGridY] 1] - $track_origin}]
set faults {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $track_origin) % $track_step != 0} {
      lappend faults "[string map {\\ {}} [$macro getName]] has [[$iterm getMTerm] getName] off the M4 tracks"
    }
    break
  }
}
result "macro tracks" $faults "a signal pin of each of [llength $macros] macros on the M4 tracks"

# scan flops
# SE must reach scan_en through buffers or pairs of inverters only, since
# placement buffers a net of this fanout.
proc from_port {net port} {
  global traced
  if {[dict exists $traced $net]} {
    return [dict get $traced $net]
  }
  set found 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      set found 1
    }
  }
  foreach iterm [$net getITerms] {
    if {$found || ![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set upstream [from_port [$input getNet] $port]
        set found [expr {[string match *INV* $master] ? -$upstream : $upstream}]
      }
    }
  }
  dict set traced $net $found
  return $found
}

set faults {}
set scan 0
set plain [dict create]
set traced [dict create]
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {DFF|SDF} $master]} continue
  if {[string match SDF* $master]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [from_port $net $scan_enable_port] != 1} {
      lappend faults "[$inst getName] has SE off $scan_enable_port"
    }
    continue
  }
  set listed 0
  foreach pattern $plain_flops {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      dict set plain $pattern 1
      set listed 1
    }
  }
  if {!$listed} {
    lappend faults "[$inst getName] is a plain $master"
  }
}
foreach pattern $plain_flops {
  if {![dict exists $plain $pattern]} {
    lappend faults "no plain flop matches $pattern"
  }
}
result "scan flops" $faults "$scan scan flops on $scan_enable_port, [llength $plain_flops] groups of plain flops as listed"

# routing layers
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
set faults {}
set supplies 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {$supply} {
    incr supplies
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne $supply_pin_layer} {
        lappend faults "[$bterm getName] has a shape on [$layer getName]"
      }
      if {!$supply && [$layer getRoutingLevel] > $top_level} {
        lappend faults "[$bterm getName] on [$layer getName]"
      }
    }
  }
  if {$supply && $shapes == 0} {
    lappend faults "[$bterm getName] has no pin"
  }
}
if {$supplies != 2} {
  lappend faults "$supplies supply ports, not 2"
}
result layers $faults "signal pins up to $top_signal_layer, supply pins on $supply_pin_layer"

finish_checks
