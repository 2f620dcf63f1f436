# Vicosa-CBR global placement and legalization

source flow/common.tcl
read_db $results_dir/2_5_scan.odb
read_constraints
source $platform_dir/setRC.tcl

set_layout_rules

global_placement -timing_driven {*}$placement_options -density $placement_density

# legalization
detailed_placement
check_placement

save_stage 3_1_place
