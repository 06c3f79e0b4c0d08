source flow/setup.tcl
load_stage $run/pdn.odb
set_layers

read_constraints $::env(SDC_FUNC)
check_constraints

pad_merge

set modes -routability_driven
if {$place_timing_driven} {
  lappend modes -timing_driven
}
global_placement {*}$modes -density $place_density

# scan swap and stitch, on the placed cells
if {$::env(SCAN_HOOK) ne ""} {
  source $::env(SCAN_HOOK)
}

connect_supplies
write_db $run/global_place.odb
