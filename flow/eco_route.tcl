# Route of the ECO stage, on the database that flow/eco.tcl repaired, whose
# repaired nets have lost their wires and kept their global route.
source flow/tree.tcl
source flow/route_access.tcl
# the timing repair's SLVT cells take SLVT fill (DPL-0050 with LVT fill alone)
set fill_cells_slvt {FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# The route runs in rounds, as the route stage does (flow/droute.tcl): a round
# ends in a saved database (eco_route_progress.odb) when the route converges,
# after the step that is running when the file eco_route_progress.stop appears
# or the time ECO_UNTIL (seconds since 1970) passes, or when a step stops with
# an error. The first try of this stage ran 3 h 30 min and then stopped in its
# third step with DRT-1231 on a pin that none of the stripped windows predicted,
# and lost every step (runs, ECO route in rounds). make removes the saved round
# when the stage's inputs change.
set progress $run/eco_route_progress
if {[file exists $progress.odb]} {
  load_tree_stage $progress.odb
  set file [open $progress.txt]
  lassign [read $file] step violations escalation stalled
  close $file
} else {
  load_tree_stage $run/eco_repair.odb
  set step 0
  set violations -1
  set escalation 1
  set stalled 0
}
read_tree_constraints
# extraction setup needs the loaded design (RCX-0497 before it)
source flow/eco_reports.tcl
set block [ord::get_db_block]

# The last few violations resist the costs. Once the costs have been raised
# (escalation 2 or more, after a step that gained less than a twentieth) and
# at most $left_max violations are left, the route ends with what is left, and
# sign-off's routing check reports them. In the second round the steps after
# 38 violations took 10 to 20 minutes each and gained one to eleven, and a
# round resumed from a saved database strips about 3,700 nets for pin
# access and needs about three hours to get back to where it was (runs, ECO
# route, second round), so a saved round within that bound is finished.
set left_max 50
set finished [expr {$escalation >= 2 && $violations >= 0 && $violations <= $left_max}]
set until [expr {[info exists ::env(ECO_UNTIL)] ? $::env(ECO_UNTIL) : 1 << 40}]
proc round_ends {} {
  global progress until
  return [expr {[file exists $progress.stop] || [clock seconds] >= $until}]
}

# Pins whose saved wire joins them in another window than their access point
# stop the incremental step with DRT-1231; their nets are routed anew, with
# those of pins that stopped an earlier try (eco_route.destroy).
if {!$finished} {
  set pins [access_pins 7 0]
  if {[file exists $run/eco_route.destroy]} {
    set file [open $run/eco_route.destroy]
    lappend pins {*}[split [string trim [read $file]] "\n"]
    close $file
  }
  set stripped 0
  foreach pin [lsort -unique $pins] {
    if {![regexp {^(.*)/([^/]+)$} $pin -> instance terminal]} {
      error "eco_route: cannot parse pin $pin"
    }
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      error "eco_route: no instance $instance"
    }
    set net [[$inst findITerm $terminal] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  puts "eco_route: wires of $stripped nets destroyed for pin access"
}

# The first step of a round checks the saved wires in the router's
# incremental mode, which routes only nets without wires, in windows of 7
# gcells at offset 0 (the router fails an assertion on other offsets in a
# session's first step). The next steps rip up only the nets at violations,
# in shifted windows, and raise the costs when a step gains less than a
# twentieth. The router's own schedule would run three incremental
# iterations, each of which visits every window of the die.
set shape 8
set marker 32
set violation_mode 0
set near_mode 2
set incremental_mode 3
# size offset maze_passes drc_cost marker_cost fixed_cost marker_decay mode follow_guide
set first [list 7 0 3 $shape $shape $shape 0.95 $incremental_mode 1]
set targeted [list \
  [list 7 -2 3 $shape $shape $shape 0.95 $violation_mode 1] \
  [list 7 -5 4 $shape $shape $shape 0.95 $violation_mode 1] \
  [list 7 -3 6 $shape $shape [expr {2 * $shape}] 0.95 $violation_mode 0]]
set offsets {-4 -1 -6 -2 0 -3 -5}
set max_steps 40

set failed ""
if {!$finished} {
detailed_route -single_step_dr -verbose 1
set steps [open $reports/eco_route_steps.txt a]
set start [clock seconds]
set round_start $step
while {1} {
  set in_round [expr {$step - $round_start}]
  if {$in_round == 0} {
    set arguments $first
  } elseif {$in_round <= [llength $targeted]} {
    set arguments [lindex $targeted [expr {$in_round - 1}]]
  } else {
    set offset [lindex $offsets [expr {$step % [llength $offsets]}]]
    set mode [expr {$escalation > 1 && $step % 2 ? $near_mode : $violation_mode}]
    set passes [expr {$escalation > 1 ? 16 : 8}]
    set arguments [list 7 $offset $passes [expr {2 * $shape * $escalation}] [expr {$marker * $escalation}] \
      [expr {4 * $shape * $escalation}] [expr {$escalation > 1 ? 0.99 : 0.95}] $mode 0]
  }
  set before $violations
  # a step that stops (DRT-1231 names its pin in the log) ends the round with
  # what the earlier steps routed
  if {[catch {drt::step_dr {*}$arguments} message]} {
    set failed $message
    puts $steps [format "step %2d  %-40s  stopped: %s  %4d min" $step $arguments $message \
      [expr {([clock seconds] - $start) / 60}]]
    break
  }
  set violations [detailed_route_num_drvs]
  puts $steps [format "step %2d  %-40s  %6d violations  %4d min" $step $arguments $violations \
    [expr {([clock seconds] - $start) / 60}]]
  flush $steps
  puts "eco_route: step $step ($arguments): $violations violations"
  incr step
  if {$in_round > [llength $targeted] && $violations > 19 * $before / 20 && $escalation < 8} {
    set escalation [expr {2 * $escalation}]
  }
  if {$in_round > 0} {
    set stalled [expr {$escalation >= 8 && $violations >= $before ? $stalled + 1 : 0}]
  }
  set finished [expr {$escalation >= 2 && $violations <= $left_max}]
  if {$violations == 0 || $finished || $step > $max_steps || [round_ends]} {
    break
  }
}
drt::step_end
close $steps
}

# round saved, the next one starts in a new session
if {$failed ne "" || ($violations > 0 && !$finished)} {
  write_db $progress.new.odb
  file rename -force $progress.new.odb $progress.odb
  set file [open $progress.txt w]
  puts $file [list $step $violations $escalation $stalled]
  close $file
  if {$failed ne ""} {
    error "eco_route: step $step stopped ($failed), round saved"
  }
  if {$step > $max_steps} {
    error "ECO route not converged after $max_steps steps, $violations violations (round saved)"
  }
  exit
}

if {![design_is_routed]} {
  error "unrouted nets remain"
}

filler_placement [concat $fill_cells $fill_cells_slvt]
check_placement -verbose
connect_supplies
write_db $run/eco_routed.odb

# parasitics for the threshold-voltage swaps that follow (flow/eco_vt.tcl)
extract eco_routed
report_stage routed
report_sram_clocks $reports/eco_sram_clocks.txt
report_clock_latency -digits 1 > $reports/eco_latency.txt
