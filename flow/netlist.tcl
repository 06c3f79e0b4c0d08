# netlist of a saved database without its fill, decap and tap cells, for the
# own checks of a stage before the hand-off views (the routed database)
read_db $::env(NETLIST_DB)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_OUT)
