source flow/tree.tcl
load_tree_stage $run/route.odb
read_tree_constraints
source flow/eco_reports.tcl

extract route
report_stage before
