source flow/tree.tcl
load_tree_stage $run/route.odb
read_tree_constraints
source flow/eco_reports.tcl

extract route
report_slack $reports/eco_before.txt
report_checks -corner ss -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/eco_before_setup.txt
report_checks -corner ff -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/eco_before_hold.txt
