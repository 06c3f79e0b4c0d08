source flow/setup.tcl
load_stage $run/global_place.odb
set_layers

read_constraints $::env(SDC_FUNC)
check_constraints
estimate_parasitics -placement

pad_merge
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

write_db $run/place.odb
