source flow/setup.tcl
load_stage $run/place.odb
set_layers

read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

set report [open $reports/place.txt w]
proc line {text} {
  puts $::report $text
  puts $text
}

# timing in func at the slow corner
set wns [sta::worst_slack -max -corner ss]
set tns [sta::total_negative_slack -max -corner ss]
line [format "setup wns %.1f ps, tns %.1f ps (func, ss)" $wns $tns]
report_checks -corner ss -path_delay max -group_path_count 1 -format end -digits 1 > $reports/place_groups.txt
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/place_setup.txt
report_tns > $reports/place_tns.txt
report_checks -corner ss -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format short > $reports/place_worst.txt

# size and Vt mix
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
line [format "cells %d, cell area %.1f um2, slvt %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area
report_design_area > $reports/place_area.txt
close $report
