# Plants a deliberate fault for the clock report's own test: a chain of delay cells at the root of the clk_d2 tree,
# or behind one clock gate

# FAULT_SOURCE is read, and the edited copy is written to FAULT_DB.
# FAULT_STAGES delay cells of FAULT_MASTER go between the scan mux (or the
# cell FAULT_ROOT, output pin FAULT_PIN) and the net it drove, all at the
# cell's own location.
set source $::env(FAULT_SOURCE)
set target $::env(FAULT_DB)
set stages $::env(FAULT_STAGES)
set master_name $::env(FAULT_MASTER)
set root_name [expr {[info exists ::env(FAULT_ROOT)] ? $::env(FAULT_ROOT) : "u_clock_reset/u_mux_d2/u_cell"}]
set pin_name [expr {[info exists ::env(FAULT_PIN)] ? $::env(FAULT_PIN) : "Y"}]
set label [expr {[info exists ::env(FAULT_ROOT)] ? "fault" : "clk_d2"}]

read_db $source
set block [ord::get_db_block]
set root [$block findInst $root_name]
if {$root eq "NULL"} {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $root_name} {
      set root $inst
    }
  }
}
set master [[ord::get_db] findMaster $master_name]
if {$root eq "NULL" || $master eq "NULL" || $stages < 1 || [$root findITerm $pin_name] eq "NULL"} {
  error "clock delay chain: no instance $root_name, no master $master_name or no stages"
}
set output [$root findITerm $pin_name]
set tree_net [$output getNet]
lassign [$root getLocation] x y

# chain
# The mux is dont_touch, as every clock cell is, so that is lifted for the
# edit and set again.
$root setDoNotTouch 0
$output disconnect
set net [odb::dbNet_create $block ${label}_delay_net_0]
$output connect $net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set cell [odb::dbInst_create $block $master ${label}_delay_$stage]
  $cell setOrient [$root getOrient]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  if {$stage < $stages} {
    set net [odb::dbNet_create $block ${label}_delay_net_$stage]
  } else {
    set net $tree_net
  }
  [$cell findITerm Y] connect $net
}
$root setDoNotTouch 1
puts "clock delay chain: $stages $master_name cells between $root_name and [$tree_net getName]"

write_db $target
