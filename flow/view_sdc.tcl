# Vicosa-CBR constraints of one mode as the timer holds them after the tree

source flow/corners.tcl
set views_dir $::env(VIEWS_DIR)
read_db $results_dir/5_3_fill.odb
report_worst_slack -max -digits 1

# Written out, the port budgets carry their reference pins at the mean
# register arrival and no longer need the helper that the source SDC reads.
read_constraints_after_tree
write_sdc -no_timestamp -digits 3 $views_dir/${design}_$mode.sdc
