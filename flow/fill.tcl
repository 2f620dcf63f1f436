# Vicosa-CBR filler cells after routing

source flow/corners.tcl
open_stage 5_2_route 1 $results_dir/5_2_route.spef

# Partial blockages only steer placement, and the filler placement leaves
# their sites empty. Every site must be filled so that each n-well reaches
# a tap, so they go first.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Only plain fillers, whose metal is the M1 rails. Decap cells carry M1
# shapes of their own that can break spacing to wires routed beside them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

save_stage 5_3_fill
