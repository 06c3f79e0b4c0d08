source flow/tree.tcl
load_tree_stage $run/cts.odb
read_tree_constraints

# routing resources (flow/route_settings.tcl)
source flow/route_settings.tcl
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/groute_before_repair.txt
report_tns -digits 1 >> $reports/groute_before_repair.txt

# repair on global route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

# setup, then hold
allow_slvt
repair_timing -setup -repair_tns 100 -max_iterations 300 -verbose
report_worst_slack -max -digits 1 > $reports/groute_after_setup.txt
report_tns -digits 1 >> $reports/groute_after_setup.txt
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose
connect_supplies

write_db $run/groute.odb
