# Route of the ECO stage, on the database that flow/eco.tcl repaired.
#
# The repaired nets have lost their wires and kept their global route. As in
# a resumed round of the route stage (flow/droute.tcl), the router first
# checks the saved wires in its incremental mode, which routes only nets
# without wires, in windows of 7 gcells at offset 0; the later steps rip up
# only the nets at violations, in shifted windows, and raise the costs when a
# step gains less than a twentieth. The router's own schedule would run three
# incremental iterations, each of which visits every window of the die.
source flow/tree.tcl
source flow/route_access.tcl
# the timing repair's SLVT cells take SLVT fill (DPL-0050 with LVT fill alone)
set fill_cells_slvt {FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
load_tree_stage $run/eco_repair.odb
read_tree_constraints
# extraction setup needs the loaded design (RCX-0497 before it)
source flow/eco_reports.tcl
set block [ord::get_db_block]

# Pins whose saved wire joins them in another window than their access point
# stop the incremental step with DRT-1231; their nets are routed anew, with
# those of pins that stopped an earlier try (eco_route.destroy).
set pins [access_pins 7 0]
if {[file exists $run/eco_route.destroy]} {
  set file [open $run/eco_route.destroy]
  lappend pins {*}[split [string trim [read $file]] "\n"]
  close $file
}
set stripped 0
foreach pin [lsort -unique $pins] {
  regexp {^(.*)/([^/]+)$} $pin -> instance terminal
  set net [[[$block findInst $instance] findITerm $terminal] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "eco_route: wires of $stripped nets destroyed for pin access"

set shape 8
set marker 32
set violation_mode 0
set near_mode 2
set incremental_mode 3
# size offset maze_passes drc_cost marker_cost fixed_cost marker_decay mode follow_guide
set schedule [list \
  [list 7 0 3 $shape $shape $shape 0.95 $incremental_mode 1] \
  [list 7 -2 3 $shape $shape $shape 0.95 $violation_mode 1] \
  [list 7 -5 4 $shape $shape $shape 0.95 $violation_mode 1] \
  [list 7 -3 6 $shape $shape [expr {2 * $shape}] 0.95 $violation_mode 0]]
set offsets {-4 -1 -6 -2 0 -3 -5}
set max_steps 40

detailed_route -single_step_dr -verbose 1
set steps [open $reports/eco_route_steps.txt w]
set start [clock seconds]
set escalation 1
for {set step 0} {1} {incr step} {
  if {$step < [llength $schedule]} {
    set arguments [lindex $schedule $step]
  } else {
    set offset [lindex $offsets [expr {$step % [llength $offsets]}]]
    set mode [expr {$escalation > 1 && $step % 2 ? $near_mode : $violation_mode}]
    set passes [expr {$escalation > 1 ? 16 : 8}]
    set arguments [list 7 $offset $passes [expr {2 * $shape * $escalation}] [expr {$marker * $escalation}] \
      [expr {4 * $shape * $escalation}] [expr {$escalation > 1 ? 0.99 : 0.95}] $mode 0]
  }
  drt::step_dr {*}$arguments
  set violations [detailed_route_num_drvs]
  puts $steps [format "step %2d  %-40s  %6d violations  %4d min" $step $arguments $violations \
    [expr {([clock seconds] - $start) / 60}]]
  flush $steps
  puts "eco_route: step $step ($arguments): $violations violations"
  if {$violations == 0} {
    break
  }
  if {$step >= $max_steps} {
    drt::step_end
    close $steps
    write_db $run/eco_unconverged.odb
    error "ECO route not converged after $max_steps steps, $violations violations (eco_unconverged.odb)"
  }
  if {$step >= [llength $schedule] && $violations > 19 * $before / 20 && $escalation < 8} {
    set escalation [expr {2 * $escalation}]
  }
  set before $violations
}
drt::step_end
close $steps
if {![design_is_routed]} {
  error "unrouted nets remain"
}

filler_placement [concat $fill_cells $fill_cells_slvt]
check_placement -verbose
connect_supplies
write_db $run/final.odb

extract final
report_stage after
report_sram_clocks $reports/eco_sram_clocks.txt
report_clock_latency -digits 1 > $reports/eco_latency.txt
