source flow/setup.tcl
load_stage $run/global_place.odb
set_layers

read_constraints $::env(SDC_FUNC)
check_constraints
estimate_parasitics -placement

set_placement_padding -instances [get_cells u_merge/*] -left $merge_padding -right $merge_padding
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

write_db $run/place.odb
