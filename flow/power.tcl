# Vicosa-CBR taps and power grid

source flow/common.tcl
read_db $results_dir/2_3_macros.odb

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# Rails on M1 and M2 rise through straps on M5, M6 and M7 to the mesh on M8
# and M9, whose M9 straps are the block's supply pins. M1 to M7 also carry
# signals, so the straps below M8 stay narrow.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's design rules want 45 nm between V6 cuts and wider steps between
# V8 cuts than the generated via arrays give, hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The macros carry their supply pins on M4 across their width. Over them the
# M5 straps stand twice as dense as in the core, because the 8.36 um wide
# descriptor stores got only one or two core straps and their drop reached
# the 3% limit.
define_pdn_grid -name macros -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.65
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# supply checks
set faults {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $faults]} {
  error "power: supply pins not on their net: [join [lrange $faults 0 19]]"
}
check_power_grid -net VDD -floorplanning -error_file $reports_dir/2_4_power_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $reports_dir/2_4_power_VSS.rpt

# Each macro needs vias from the M5 straps onto its own M4 pins, on both nets.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set landings {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend landings [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set count 0
    foreach {x y} $landings {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr count
      }
    }
    if {$count == 0} {
      lappend faults "[$inst getName] $net_name"
    }
  }
}
if {[llength $faults]} {
  error "power: macros without vias onto their supply pins: [join $faults]"
}

save_stage 2_4_power
