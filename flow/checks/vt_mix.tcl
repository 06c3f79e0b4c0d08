set odb [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RUN_DIR)/final.odb"}]
read_db $odb
set slvt_limit 0.25

# cells by threshold voltage, from the master's suffix
set counts {LVT 0 SLVT 0 RVT 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> suffix]} {
    dict incr counts [dict get {L LVT SL SLVT R RVT} $suffix]
  } else {
    dict incr counts other
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
foreach vt [dict keys $counts] {
  puts [format "%-5s %7d cells %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
set share [expr {double([dict get $counts SLVT]) / $total}]
if {$share > $slvt_limit} {
  puts [format "vt mix FAIL: SLVT is %.1f%% of %d cells in %s, at most %.0f%% allowed" \
    [expr {100 * $share}] $total $odb [expr {100 * $slvt_limit}]]
  exit 1
}
puts [format "vt mix PASS: SLVT is %.1f%% of %d cells in %s" [expr {100 * $share}] $total $odb]
