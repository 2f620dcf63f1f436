# Planted fault: the fast timing view of one mode written with the slow
# corner loaded beside it, into FAULT_VIEW

source flow/corners.tcl
read_db $results_dir/5_3_fill.odb
report_worst_slack -max -digits 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints_after_tree
foreach corner $corners {
  read_spef -corner $corner $results_dir/5_2_route.spef
}
write_timing_model -corner ff -library_name ${design}_${mode}_ff -cell_name $design $::env(FAULT_VIEW)
