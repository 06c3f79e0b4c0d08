source flow/setup.tcl
load_stage $run/pdn.odb
set_layers

read_constraints $::env(SDC_FUNC)
check_constraints

# The merge window's compare-and-select is the congestion risk, so its cells
# are padded to about two thirds of the density around them.
set_placement_padding -instances [get_cells u_merge/*] -left $merge_padding -right $merge_padding

global_placement -timing_driven -routability_driven -density $place_density

# scan swap and stitch, on the placed cells
if {$::env(SCAN_HOOK) ne ""} {
  source $::env(SCAN_HOOK)
}

connect_supplies
write_db $run/global_place.odb
