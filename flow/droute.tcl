source flow/tree.tcl
load_tree_stage $run/groute.odb
read_tree_constraints

detailed_route \
  -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain"
}

# fill every row, taps kept
filler_placement $fill_cells
check_placement -verbose
connect_supplies

write_db $run/route.odb
