# Vicosa-CBR pin plan

source flow/common.tcl
read_db $results_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set centre [expr {$die_width / 2}]

# Pins are drawn at the least width of their layer and 84 nm deep into the die.
set depth 0.084
set south_size [list 0.024 $depth]
set west_size [list $depth 0.024]
set inside [expr {$depth / 2}]

# south edge
# West to east: channel 0 and channel 1 at the ingress pitch, clk_root on
# the centre with div_sync one ingress pitch east of it, then the egress.
set ingress [ordered_ports $ingress_order]
set x [expr {$centre - $centre_clearance - ([llength $ingress] - 1) * $ingress_pitch}]
foreach name $ingress {
  place_pin -pin_name $name -layer $south_layer -location [list $x $inside] -pin_size $south_size
  set x [expr {$x + $ingress_pitch}]
}

place_pin -pin_name clk_root -layer $south_layer -location [list $centre $inside] -pin_size $south_size
place_pin -pin_name div_sync -layer $south_layer -location [list [expr {$centre + $ingress_pitch}] $inside] \
  -pin_size $south_size

set x [expr {$centre + $centre_clearance}]
foreach name [ordered_ports $egress_order] {
  place_pin -pin_name $name -layer $south_layer -location [list $x $inside] -pin_size $south_size
  set x [expr {$x + $egress_pitch}]
}

# west edge
# North to south, centred between the core bottom and the bank row, so that
# no pin lies beside the banks, which block M4.
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set west [ordered_ports $west_order]
set middle [expr {($core_bottom + $core_top - $bank_height - $macro_halo) / 2}]
set y [expr {$middle + ([llength $west] - 1) * $west_pitch / 2}]
set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
foreach name $west {
  place_pin -pin_name $name -layer $west_layer -location [list $inside $y] -pin_size $west_size
  set y [expr {$y - $west_pitch}]
}

# Every signal port must now have a fixed pin.
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "pins: no place for [join $loose]"
}

save_stage 2_2_pins
