# Plants a deliberate fault for the clock report's own test: a chain of delay cells at the root of the clk_d2 tree

# FAULT_SOURCE is read, and the edited copy is written to FAULT_DB.
# FAULT_STAGES delay cells of FAULT_MASTER go between the scan mux and the
# net it drove, all at the mux's own location.
set source $::env(FAULT_SOURCE)
set target $::env(FAULT_DB)
set stages $::env(FAULT_STAGES)
set master_name $::env(FAULT_MASTER)
set root_name u_clock_reset/u_mux_d2/u_cell

read_db $source
set block [ord::get_db_block]
set root [$block findInst $root_name]
set master [[ord::get_db] findMaster $master_name]
if {$root eq "NULL" || $master eq "NULL" || $stages < 1} {
  error "clock delay chain: no instance $root_name, no master $master_name or no stages"
}
set output [$root findITerm Y]
set tree_net [$output getNet]
lassign [$root getLocation] x y

# chain
# The mux is dont_touch, as every clock cell is, so that is lifted for the
# edit and set again.
$root setDoNotTouch 0
$output disconnect
set net [odb::dbNet_create $block clk_d2_delay_net_0]
$output connect $net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set cell [odb::dbInst_create $block $master clk_d2_delay_$stage]
  $cell setOrient [$root getOrient]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  if {$stage < $stages} {
    set net [odb::dbNet_create $block clk_d2_delay_net_$stage]
  } else {
    set net $tree_net
  }
  [$cell findITerm Y] connect $net
}
$root setDoNotTouch 1
puts "clock delay chain: $stages $master_name cells between $root_name and [$tree_net getName]"

write_db $target
