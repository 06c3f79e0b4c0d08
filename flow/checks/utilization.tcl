source flow/config.tcl
source flow/settings.tcl
set odb [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RUN_DIR)/floorplan.odb"}]
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The floorplan sizes the core from the netlist's area, so only the width's
# snap to 0.432 um and the tap count it estimates before the rows exist move
# the result, each by under 0.1 point. Half a point is allowed either way.
set tolerance 0.005

# areas in um2
set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core_box [$block getCoreArea]
set core [expr {[$core_box dx] * [$core_box dy] / $dbu / $dbu}]

# the rows are the core less the macros and their halos
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [$box dx] * [$box dy] / $dbu / $dbu}]
}

set used [expr {($cells + $taps + $macros) / $core}]
puts [format "cells %.1f um2, taps %.1f um2, SRAMs %.1f um2, core %.1f um2, rows %.1f um2" \
  $cells $taps $macros $core $rows]
puts [format "cells and taps over the rows: %.1f%%" [expr {100 * ($cells + $taps) / $rows}]]
if {abs($used - $utilization) > $tolerance} {
  puts [format "utilization FAIL: cells, taps and SRAMs fill %.2f%% of the core in %s, %.1f%% to %.1f%% expected" \
    [expr {100 * $used}] $odb [expr {100 * ($utilization - $tolerance)}] [expr {100 * ($utilization + $tolerance)}]]
  exit 1
}
puts [format "utilization PASS: cells, taps and SRAMs fill %.2f%% of the core in %s" [expr {100 * $used}] $odb]
