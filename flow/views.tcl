# Vicosa-CBR timing view of the final layout, one mode and one corner a run

source flow/corners.tcl
set corner [lindex $corners 0]
set views_dir $::env(VIEWS_DIR)
read_db $results_dir/5_3_fill.odb
report_worst_slack -max -digits 1

# The top's own cells drive the ports, so the view is written without the
# SDC's port drivers. Kept, the driver's delay would be counted into every
# arc and then again at the top.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints_after_tree
read_spef $results_dir/5_2_route.spef

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  $views_dir/${design}_${mode}_$corner.lib
