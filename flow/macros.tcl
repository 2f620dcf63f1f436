# Vicosa-CBR macro placement, halos and blockages

source flow/common.tcl
read_db $results_dir/2_2_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc on_grid {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# The lowest whole row at or above y (um) that puts the master's signal pins
# on the M4 tracks, which run every 48 nm while rows are 270 nm.
proc on_track_row {master y} {
  set dbu [$::block getDbUnitsPerMicron]
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set origin [lindex [$grid getGridY] 0]
  set step [expr {[lindex [$grid getGridY] 1] - $origin}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set row [expr {round($::row_height * $dbu)}]
  for {set rows 0} {$rows < $step} {incr rows} {
    set at [expr {round($y * $dbu) + $rows * $row + $centre}]
    if {($at - $origin) % $step == 0} {
      return [expr {$y + $rows * $::row_height}]
    }
  }
  error "macros: no row puts [$master getName] on the M4 tracks"
}

# macros by master, numbered by the first index in their names
set banks [dict create]
set stores [dict create]
set contexts {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  regexp {\[(\d+)\]} $name -> index
  switch $master {
    fakeram_256x64 {
      set half [expr {[string match *high* $name] ? "high" : "low"}]
      dict set banks $index $half $inst
    }
    fakeregfile_64x64 {
      dict set stores $index $inst
    }
    fakeram7_256x32 {
      lappend contexts $inst
    }
  }
}
if {[dict size $banks] != 4 || [dict size $stores] != 2 || [llength $contexts] != 1
    || [llength $macros] != 11} {
  error "macros: expected 4 banks of two, 2 stores and 1 context SRAM"
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# banks along the north edge
# Each bank is a pair: the high half mirrored so that its pins face east,
# the low half upright with its pins facing west, and the bank logic in the
# channel between them. The four pairs spread over the full core width.
# The address and control pins lie at the top of each pin column, so the row
# stands bank_top_gap below the core edge. The strip above it opens every
# channel at its top, and carries the wires that run between banks there.
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set low_offset [expr {ceil(($bank_width + $bank_channel) / $site_width - 1e-6) * $site_width}]
set pair_width [expr {$low_offset + $bank_width}]
set pair_step [expr {($right - $left - $pair_width) / 3}]
set bank_y [on_grid [expr {$top - $bank_top_gap - $bank_height}] $bottom $row_height]

# the nearest row at or below that puts the bank pins on the M4 tracks
set y $bank_y
while {[on_track_row $bank_master $y] > $bank_y + 1e-6} {
  set y [expr {$y - $row_height}]
}
set bank_y [on_track_row $bank_master $y]
foreach index [lsort -integer [dict keys $banks]] {
  set x [on_grid [expr {$left + $index * $pair_step}] $left $site_width]
  put_macro [dict get $banks $index high] $x $bank_y MY
  put_macro [dict get $banks $index low] [expr {$x + $low_offset}] $bank_y R0
}

# descriptor stores
# Each store stands over the middle of its channel's ingress pins, pins
# facing the other store, with the aligner between them.
set core_height [expr {$top - $bottom}]
set store_y [on_grid [expr {$bottom + $store_bottom_share * $core_height}] $bottom $row_height]
foreach index [lsort -integer [dict keys $stores]] {
  set inst [dict get $stores $index]
  set pins 0
  set total 0.0
  foreach bterm [$block getBTerms] {
    if {[string match ch${index}_* [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set total [expr {$total + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      incr pins
    }
  }
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [on_grid [expr {$total / $pins - $width / 2}] $left $site_width]
  put_macro $inst $x [on_track_row [$inst getMaster] $store_y] [expr {$index == 0 ? "MY" : "R0"}]
}

# context SRAM on the east edge, pins facing west
set context [lindex $contexts 0]
set width [expr {double([[$context getMaster] getWidth]) / $dbu}]
set context_y [on_grid [expr {$bottom + $context_bottom_share * $core_height}] $bottom $row_height]
put_macro $context [on_grid [expr {$right - $width}] $left $site_width] \
  [on_track_row [$context getMaster] $context_y] R0

# legality
# Every macro must lie inside the core, on the site and row grid, and clear
# of every other macro.
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0
      || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    lappend faults "[$inst getName] is off the placement grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax]
        && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $faults]} {
  error "macros: illegal placement\n[join $faults \n]"
}

# halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# rows over the banks
# Without rows_over_banks the strip above each bank SRAM holds no row. Cells
# there sat on rails that no strap of the core grid crosses, because the
# straps stop short of the macro grid's halo.
if {!$rows_over_banks} {
  set site_dbu [$site getWidth]
  set spans {}
  dict for {index pair} $banks {
    dict for {half inst} $pair {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set cuts {}
    foreach span $spans {
      lassign $span x1 x2 y2
      if {[$row_box yMin] >= $y2 && [$row_box xMin] < $x2 && [$row_box xMax] > $x1} {
        lappend cuts [list $x1 $x2]
      }
    }
    if {![llength $cuts]} continue
    set name [$row getName]
    set y [$row_box yMin]
    set orientation [$row getOrient]
    set x [$row_box xMin]
    set end [$row_box xMax]
    odb::dbRow_destroy $row
    set piece 0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x1 x2
      set sites [expr {($x1 - $x) / $site_dbu}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$piece $site $x $y $orientation HORIZONTAL $sites $site_dbu
        incr piece
      }
      set x [expr {$x + (($x2 - $x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    }
    set sites [expr {($end - $x) / $site_dbu}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$piece $site $x $y $orientation HORIZONTAL $sites $site_dbu
    }
  }
}

# soft blockages
# A gap narrower than narrow_gap between two macros, or between a macro and
# the core edge, that no pair of pin edges faces would fill with logic that
# has nowhere to route, so the placer is kept out of it. Gaps that the halos
# already empty of rows are left alone.
proc pin_side {inst} {
  expr {[$inst getOrient] eq "MY" ? "east" : "west"}
}

proc block_gap {x1 y1 x2 y2} {
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

set between [expr {2 * $macro_halo}]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]

  foreach other $macros {
    set box2 [$other getBBox]
    set u1 [expr {double([$box2 xMin]) / $dbu}]
    set v1 [expr {double([$box2 yMin]) / $dbu}]
    set u2 [expr {double([$box2 xMax]) / $dbu}]
    set v2 [expr {double([$box2 yMax]) / $dbu}]
    set gap [expr {$u1 - $x2}]
    if {$gap > $between && $gap < $narrow_gap && min($y2, $v2) > max($y1, $v1)
        && !([pin_side $inst] eq "east" && [pin_side $other] eq "west")} {
      block_gap $x2 [expr {max($y1, $v1)}] $u1 [expr {min($y2, $v2)}]
    }
    set gap [expr {$v1 - $y2}]
    if {$gap > $between && $gap < $narrow_gap && min($x2, $u2) > max($x1, $u1)} {
      block_gap [expr {max($x1, $u1)}] $y2 [expr {min($x2, $u2)}] $v1
    }
  }

  if {$x1 - $left > $macro_halo && $x1 - $left < $narrow_gap && [pin_side $inst] eq "east"} {
    block_gap $left $y1 $x1 $y2
  }
  if {$right - $x2 > $macro_halo && $right - $x2 < $narrow_gap && [pin_side $inst] eq "west"} {
    block_gap $x2 $y1 $right $y2
  }
  if {$y1 - $bottom > $macro_halo && $y1 - $bottom < $narrow_gap} {
    block_gap $x1 $bottom $x2 $y1
  }
  if {$top - $y2 > $macro_halo && $top - $y2 < $narrow_gap} {
    block_gap $x1 $y2 $x2 $top
  }
}

# pin-edge strips
# Beside the pin edge of each bank SRAM a strip holds cells to a lower
# density, so that the wires that turn into the pins there find tracks.
# It starts half a micron out from the halo, because the legality check
# fails on the fixed row-end taps there if a strip covers them.
if {$pin_strip_width > 0} {
  foreach index [dict keys $banks] {
    foreach half {high low} {
      set box [[dict get $banks $index $half] getBBox]
      if {$half eq "high"} {
        set x1 [expr {double([$box xMax]) / $dbu + $macro_halo + 0.5}]
      } else {
        set x1 [expr {double([$box xMin]) / $dbu - $macro_halo - 0.5 - $pin_strip_width}]
      }
      create_blockage -region [list $x1 [expr {double([$box yMin]) / $dbu}] \
        [expr {$x1 + $pin_strip_width}] [expr {double([$box yMax]) / $dbu}]] -max_density $pin_strip_density
    }
  }
}

# strip below the middle banks
# The read data of all four banks leaves the channels at their foot and runs
# along the row to the buffer's read side in the middle, so below bank 1's
# low SRAM and bank 2's high SRAM a strip is kept free of cells and leaves
# its horizontal tracks to those wires. It is soft, because the taps that
# come later stand in it and a partial blockage may not cover them.
if {$bank_foot_height > 0} {
  set west [[dict get $banks 1 low] getBBox]
  set east [[dict get $banks 2 high] getBBox]
  set y2 [expr {double([$west yMin]) / $dbu - $macro_halo}]
  block_gap [expr {double([$west xMin]) / $dbu - $bank_foot_reach}] [expr {$y2 - $bank_foot_height}] \
    [expr {double([$east xMax]) / $dbu + $bank_foot_reach}] $y2
}

# channel tops
# The address and control pins stand at the top of each pin edge, and their
# wires cross the channel there between the two halves of a bank. In the
# channels of channel_top_banks the rows at that height between the pin-edge
# strips are kept free of cells.
if {$channel_top_height > 0} {
  foreach index $channel_top_banks {
    set high [[dict get $banks $index high] getBBox]
    set low [[dict get $banks $index low] getBBox]
    set y2 [expr {double([$high yMax]) / $dbu}]
    block_gap [expr {double([$high xMax]) / $dbu + $macro_halo + 0.5 + $pin_strip_width}] \
      [expr {$y2 - $channel_top_height}] \
      [expr {double([$low xMin]) / $dbu - $macro_halo - 0.5 - $pin_strip_width}] $y2
  }
}

# area free for cells
# The rows left by the halos, less what soft blockages take of them; a
# partial blockage takes the share of its area that it keeps free.
proc overlap {box x1 y1 x2 y2} {
  set width [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set height [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

set row_area 0.0
set blocked_area 0.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_area [expr {$row_area + double([$row_box dx]) * [$row_box dy]}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set share [expr {[$blockage isSoft] ? 1.0 : (100.0 - [$blockage getMaxDensity]) / 100.0}]
    set blocked_area [expr {$blocked_area + $share * [overlap $row_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set row_area [expr {$row_area / $dbu / $dbu}]
set blocked_area [expr {$blocked_area / $dbu / $dbu}]
set summary [open $reports_dir/2_3_macros.txt w]
puts $summary [format "core             %10.1f um2" $core_area]
puts $summary [format "macros           %10.1f um2" $macro_area]
puts $summary [format "halos, no rows   %10.1f um2" [expr {$core_area - $macro_area - $row_area}]]
puts $summary [format "rows             %10.1f um2" $row_area]
puts $summary [format "blocked in rows  %10.1f um2" $blocked_area]
puts $summary [format "free for cells   %10.1f um2" [expr {$row_area - $blocked_area}]]
close $summary

save_stage 2_3_macros
