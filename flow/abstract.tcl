# Vicosa-CBR abstract of the final layout and its pin table for the neighbours

source flow/settings.tcl
set results_dir $::env(RESULTS_DIR)
set views_dir $::env(VIEWS_DIR)
read_db $results_dir/5_3_fill.odb

# Every layer that the block uses is blocked over the whole die, so the top
# routes across it on none of M1 to M9 and reaches the pins from outside.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# pin table
# One row a port bit, edge by edge in the order the pins are met along it:
# the south edge west to east, the west edge north to south.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "abstract: [$bterm getName] has [llength $bpins] pins"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMin] == [$die yMin]} {
    set side south
    set key $x
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
    set key [expr {-$y}]
  } else {
    error "abstract: [$bterm getName] is on neither the south nor the west edge"
  }
  lappend rows [list $side $key [$bterm getName] [string tolower [$bterm getIoType]] \
                  [[$box getTechLayer] getName] $x $y]
}

set table [open $views_dir/${design}_pins.csv w]
puts $table "edge,order,port,direction,layer,x_um,y_um"
foreach side {south west} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side key name direction layer x y
    incr order
    puts $table [format "%s,%d,%s,%s,%s,%.3f,%.3f" $side $order $name $direction $layer $x $y]
  }
}
close $table
