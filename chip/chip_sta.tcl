# Vicosa-CBR timing view between its neighbours' registers, one mode and one corner a run

source flow/corners.tcl
set corner [lindex $corners 0]
set out $::env(CHIP_OUT)
set chip_mode $mode

# flow/corners.tcl reads the kit's cells of this corner alone, for the
# outside registers, and the block takes its view of the same corner.
read_liberty -corner $corner $::env(CHIP_VIEW)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(CHIP_ABSTRACT)
read_verilog $::env(CHIP_NETLIST)
link_design ${design}_chip

# early and late arrival of each reference register, from the block's run
set outside_latency {}
set table [open $::env(CHIP_REFERENCE)]
foreach line [split [string trim [read $table]] \n] {
  lassign $line clock pin early late
  dict set outside_latency $clock [list $early $late]
}
close $table

foreach file $grade_sdc {
  read_sdc $file
}
read_sdc chip/vicosa_cbr_chip.sdc

source chip/port_groups.tcl
set groups [port_groups $mode]
write_group_slacks $out/chip_${mode}_$corner.txt $groups u_block
write_group_paths $out/chip_${mode}_${corner}_paths.rpt $groups u_block
