# Vicosa-CBR outline from the synthesized area

source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints

foreach pattern $clock_cells {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    error "floorplan: no clock cell matches $pattern"
  }
  set_dont_touch $cells
}

# areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The die was sized once, at RTL freeze, from the synthesized areas at the
# target utilization and aspect ratio, and widened until the south pins fit
# (doc/plan.rst, Floorplan). It is kept fixed since, so the core gets whole
# sites and rows inside the margin, and the area figures below only report.
lassign $die_size die_width die_height
set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width + 1e-6))}]
set rows [expr {int(floor(($die_height - 2 * $core_margin) / $row_height + 1e-6))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ECO taps
# A later fix in metal alone must be able to cut one unit off a register
# output that synthesis shares between units through its buffers and
# inverters. Each tap is a buffer on that register's output, kept out of
# repair, that takes over every load of the unit (an instance prefix) in the
# buffer tree, those behind an odd number of inverters through an inverter
# of its own. The fix then moves the tap's one input pin. Buffers and
# inverters of the tree left with no load go. Releases 1.0 to 3.0 have none.
set block [ord::get_db_block]
set db [ord::get_db]
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
foreach {register prefix name} $eco_taps {
  set source ""
  foreach inst [$block getInsts] {
    if {[plain_name $inst] eq $register} {
      set source $inst
    }
  }
  if {$source eq ""} {
    error "floorplan: no register $register for the ECO tap $name"
  }
  set output ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  set root [$output getNet]
  set moved {}
  set todo [list [list $root 0]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net parity
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] && [$inst findITerm Y] ne "NULL"} {
        lappend todo [list [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$parity : $parity}]]
      } elseif {[string match $prefix* [plain_name $inst]]} {
        lappend moved [list $iterm $parity]
      }
    }
  }
  if {![llength $moved]} {
    error "floorplan: no load of $register under $prefix"
  }
  set tap [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] $name]
  set tap_net [odb::dbNet_create $block ${name}_net]
  [$tap findITerm A] connect $root
  [$tap findITerm Y] connect $tap_net
  set inverted ""
  foreach entry $moved {
    lassign $entry iterm parity
    if {$parity && $inverted eq ""} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_L] ${name}_inverter]
      set inverted [odb::dbNet_create $block ${name}_inverted]
      [$inverter findITerm A] connect $tap_net
      [$inverter findITerm Y] connect $inverted
    }
    $iterm disconnect
    $iterm connect [expr {$parity ? $inverted : $tap_net}]
  }
  $tap setDoNotTouch 1

  # tree cells left without loads
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getName] in [list ${name}_net ${name}_inverted]} continue
      if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  puts "ECO tap $name: [llength $moved] loads of $register, $removed tree cells left without loads taken out"
}

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set summary [open $reports_dir/2_1_floorplan.txt w]
puts $summary [format "cell area        %10.1f um2" $cell_area]
puts $summary [format "macro area       %10.1f um2" $macro_area]
puts $summary [format "core             %10.3f x %.3f um (%d sites x %d rows)" $core_width $core_height $sites $rows]
puts $summary [format "die              %10.3f x %.3f um" $die_width $die_height]
puts $summary [format "utilization      %10.1f %%" [expr {100 * $utilization}]]
close $summary

save_stage 2_1_floorplan
