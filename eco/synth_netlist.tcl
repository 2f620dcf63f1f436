# Release 1.1 ECO: the same edit on release 1.0's synthesized netlist, which
# gives the netlist before layout that the final netlist is proved against

source flow/common.tcl
source eco/settings.tcl
source $::env(ECO_CONES)

read_verilog $::env(ECO_RELEASE_NETLIST)
link_design $design

set eco_layout 0
source eco/patch.tcl

set summary [open $reports_dir/6_0_eco_netlist.txt w]
puts $summary "registers added: [llength $eco_registers]"
puts $summary "cone cells added: [expr {[dict size $new_cells] - [llength $eco_registers]}]"
puts $summary "cells removed: $removed"
close $summary

write_verilog $results_dir/1_synth_eco.v
