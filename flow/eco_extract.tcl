source flow/tree.tcl
load_tree_stage $run/route.odb
read_tree_constraints
source flow/eco_reports.tcl

extract route
report_stage before
report_sram_clocks $reports/eco_sram_clocks_before.txt
