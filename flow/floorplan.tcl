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

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set summary [open $reports_dir/2_1_floorplan.txt w]
puts $summary [format "cell area        %10.1f um2" $cell_area]
puts $summary [format "macro area       %10.1f um2" $macro_area]
puts $summary [format "core             %10.3f x %.3f um (%d sites x %d rows)" $core_width $core_height $sites $rows]
puts $summary [format "die              %10.3f x %.3f um" $die_width $die_height]
puts $summary [format "utilization      %10.1f %%" [expr {100 * $utilization}]]
close $summary

save_stage 2_1_floorplan
