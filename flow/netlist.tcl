# Vicosa-CBR netlist of the placed design

source flow/settings.tcl

set results_dir $::env(RESULTS_DIR)
read_db $results_dir/3_1_place.odb

# Taps, end caps and fill carry no logic and have no timing view, so they
# are left out, which also lets the netlist be read against Liberty alone.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match CORE_WELLTAP [$master getType]] || [string match ENDCAP* [$master getType]]
        || [string match CORE_SPACER [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results_dir/3_1_place.v
