# Vicosa-CBR netlist of a stage's database (NETLIST_STAGE, default 3_1_place)

source flow/settings.tcl

set results_dir $::env(RESULTS_DIR)
set stage [expr {[info exists ::env(NETLIST_STAGE)] ? $::env(NETLIST_STAGE) : "3_1_place"}]
set output [expr {[info exists ::env(NETLIST_OUT)] ? $::env(NETLIST_OUT) : "$results_dir/$stage.v"}]
read_db $results_dir/$stage.odb

# Taps, end caps, fill and decap carry no logic and have no timing view, so
# they are left out, which also lets the netlist be read against Liberty alone.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match CORE_WELLTAP [$master getType]] || [string match ENDCAP* [$master getType]]
        || [string match CORE_SPACER [$master getType]] || [string match DECAP* [$master getName]]
        || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output
