# Vicosa-CBR spare cells, sourced by the clock tree stage after stitching

# Each cluster holds the cells of spare_cluster. Its flops hang on the
# clk_root register net ahead of the tree build, so the tree gives them a
# clock like any register and every timing check sees them clocked. Their D
# and every gate input take the cluster's tie-low cell, and the outputs are
# left open. The spares join no scan chain and are kept out of repair.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set root_net [[[$block findInst u_clock_reset/u_mux_root/u_cell] findITerm Y] getNet]

proc spare_centre {pattern} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "spares: no cell matches $pattern"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# cluster centres
set centres {}
foreach pattern $spare_near {
  lappend centres [spare_centre $pattern]
}
lassign $spare_grid columns rows
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend centres [list \
      [expr {[$core xMin] + ([$core dx] * (2 * $column + 1)) / (2 * $columns)}] \
      [expr {[$core yMin] + ([$core dy] * (2 * $row + 1)) / (2 * $rows)}]]
  }
}

set spare_count 0
set spare_area 0.0
set spare_names {}
set cluster 0
foreach centre $centres {
  lassign $centre x y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  set index 0
  foreach {master_name count} $spare_cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
          $iterm connect $root_net
        } else {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
      incr index
    }
  }
  # a row of cells centred on the cluster's place, legalized below
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {$x - $width / 2}]
  foreach inst $cells {
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend spare_names [$inst getName]
    incr spare_count
  }
  puts [format "spare cluster %d at (%.1f, %.1f) um: %d cells" $cluster \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $cells]]
  incr cluster
}
global_connect
detailed_placement
set_dont_touch [get_cells $spare_names]
puts [format "spares: %d clusters, %d cells, %.2f um2" $cluster $spare_count $spare_area]
