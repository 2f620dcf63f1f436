# Vicosa-CBR flat timing of the routed block at its ports, one mode and one corner a run

source flow/corners.tcl
set corner [lindex $corners 0]
set out $::env(CHIP_OUT)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $::env(BLOCK_NETLIST)
link_design $design

# Same steps as the views: graph, constraints after the tree without the
# port drivers, then the extracted wires, so that the budgets take the same
# reference pins and the ports the same slews.
report_worst_slack -max -digits 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints_after_tree

# The chip cuts hresetn into clk_root (chip/vicosa_cbr_chip.sdc), so the
# block's run leaves it out too, and hresetn compares its AHB paths alone.
if {$mode eq "func"} {
  set cfg_reset_pins [get_pins -quiet u_clock_reset/u_reset_cfg/stage*/RESETN]
  if {![llength $cfg_reset_pins]} {
    set cfg_reset_pins [get_pins u_clock_reset/u_sync_cfg/meta*/D]
  }
  set_false_path -from [get_ports hresetn] -to $cfg_reset_pins
}

# the registers that the budgets were just referred to, chosen again
set references {}
foreach clock {clk_root clk_d2 clk_d4 hclk scan_clk} {
  set words [at_mean_arrival $clock]
  if {[llength $words] == 4} {
    dict set references $clock [lindex $words 3]
  }
}
read_spef $::env(BLOCK_PARASITICS)

source chip/port_groups.tcl
set groups [port_groups $mode]
write_group_slacks $out/block_${mode}_$corner.txt $groups
write_group_paths $out/block_${mode}_${corner}_paths.rpt $groups

# reference registers of the port budgets
# One line a clock: reference pin, its early and late arrival, and the mean
# over all the clock's registers (ps).
set table [open $out/block_${mode}_${corner}_reference.txt w]
dict for {clock pin} $references {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    error "block timing: no rising $clock edge at [get_full_name $pin]"
  }
  puts $table [format "%s %s %.3f %.3f %.3f" $clock [get_full_name $pin] $early $late [mean_clock_arrival $clock]]
}
close $table
