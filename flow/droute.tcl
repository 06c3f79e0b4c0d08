source flow/tree.tcl
# the timing repair's SLVT cells take SLVT fill (DPL-0050 with LVT fill alone)
set fill_cells_slvt {FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# The route runs in rounds, each ending in a saved database, so that a stopped
# run goes on from its last round. make removes the saved round when the
# stage's inputs change. A round ends when the route converges, or after the
# step that is running when the file route_progress.stop appears or the time
# ROUTE_UNTIL (seconds since 1970) passes. A round costs a whole incremental
# step before it gains anything (below), so rounds are kept long.
set progress $run/route_progress
if {[file exists $progress.odb]} {
  load_tree_stage $progress.odb
  set file [open $progress.txt]
  lassign [read $file] step violations escalation
  close $file
} else {
  load_tree_stage $run/groute.odb
  set step 0
  set violations -1
  set escalation 1
}
read_tree_constraints

# The last few violations resist the costs. Once the costs have been raised
# (escalation 2 or more, after a step that gained less than a twentieth) and
# at most $left_max violations are left, the route ends with what is left, as
# the ECO stage's route does: that route takes them up again, and sign-off's
# routing check reports any that stay. Below 20 violations a step that gains
# one keeps the costs where they are, and such steps took 11 to 14 minutes
# each (runs, layout of the reset mend). A saved round in that state ends the
# same way.
set left_max 50
set finished [expr {$escalation >= 2 && $violations >= 0 && $violations <= $left_max}]
set until [expr {[info exists ::env(ROUTE_UNTIL)] ? $::env(ROUTE_UNTIL) : 1 << 40}]
proc round_ends {} {
  global progress until
  return [expr {[file exists $progress.stop] || [clock seconds] >= $until}]
}

# A resumed round stops with DRT-1231 on a pin whose saved wire joins it in
# another window than its access point. The nets of such pins lose their
# wires here, so that the router routes them anew (the workaround of 'signoff
# help closing' for a detailed route on a routed database): the pins that
# flow/route_access.tcl finds for the windows of the resumed step (7 gcells at
# offset 0, below), and any pin that stopped an earlier try, which make lists
# in route_progress.destroy before it runs the round again.
source flow/route_access.tcl
if {[file exists $progress.odb] && !$finished} {
  set block [ord::get_db_block]
  set pins [access_pins 7 0]
  if {[file exists $progress.destroy]} {
    set file [open $progress.destroy]
    lappend pins {*}[split [string trim [read $file]] "\n"]
    close $file
  }
  set pins [lsort -unique $pins]
  set stripped 0
  foreach pin $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> instance terminal]} {
      error "droute: cannot parse pin $pin"
    }
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      error "droute: no instance $instance"
    }
    set net [[$inst findITerm $terminal] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  puts "droute: [llength $pins] listed pins, wires of $stripped nets destroyed"
}

# The router's own schedule rips up every net again in its second and third
# iterations, which took two hours each here (runs, four-lane rebuild). After
# the first iteration the steps below rip up only the nets at violations, in
# windows shifted from step to step, and raise the costs when a step gains
# less than a twentieth.
set shape 8
set marker 32
set violation_mode 0
set every_net_mode 1
set near_mode 2
set incremental_mode 3

# size offset maze_passes drc_cost marker_cost fixed_cost marker_decay mode follow_guide
set initial [list 7 0 3 $shape 0 $shape 0.95 $every_net_mode 1]
set targeted [list \
  [list 7 -2 3 $shape $shape $shape 0.95 $violation_mode 1] \
  [list 7 -5 4 $shape $shape $shape 0.95 $violation_mode 1] \
  [list 7 -3 6 $shape $shape [expr {2 * $shape}] 0.95 $violation_mode 0]]
set offsets {-4 -1 -6 -2 0 -3 -5}
set max_steps 64

if {!$finished} {
detailed_route -single_step_dr -verbose 1
set steps [open $reports/route_steps.txt a]
set start [clock seconds]
proc step {arguments} {
  global steps start step
  drt::step_dr {*}$arguments
  set violations [detailed_route_num_drvs]
  puts $steps [format "step %2d  %-40s  %6d violations  %4d min" $step $arguments $violations \
    [expr {([clock seconds] - $start) / 60}]]
  flush $steps
  puts "droute: step $step ($arguments): $violations violations"
  incr step
  return $violations
}

# A saved round is read back as initial routing, which the router checks and
# repairs in its incremental mode first, as it does in its own schedule. That
# step visits every window, and its check gives the markers that the later
# steps rip up at. The
# first step of a session must keep its windows at offset 0, or the router
# fails an assertion on the boundary pins of its windows.
# A round, fresh or resumed, takes the targeted steps after its first one,
# since they brought the most (29,712 to 1,969 in one step, runs, route
# resume), and only then the shifted steps with rising costs.
set round_start $step
if {$step == 0} {
  set violations [step $initial]
} else {
  set violations [step [list 7 0 3 $shape $shape $shape 0.95 $incremental_mode 1]]
}
while {$violations > 0 && !$finished && ![round_ends]} {
  if {$step > $max_steps} {
    close $steps
    write_db $progress.new.odb
    file rename -force $progress.new.odb $progress.odb
    set file [open $progress.txt w]
    puts $file [list $step $violations $escalation]
    close $file
    error "detailed route not converged after $max_steps steps, $violations violations (saved as route_progress.odb)"
  }
  set in_round [expr {$step - $round_start}]
  if {$in_round <= [llength $targeted]} {
    set arguments [lindex $targeted [expr {$in_round - 1}]]
  } else {
    set offset [lindex $offsets [expr {$step % [llength $offsets]}]]
    set mode [expr {$escalation > 1 && $step % 2 ? $near_mode : $violation_mode}]
    set passes [expr {$escalation > 1 ? 16 : 8}]
    set arguments [list 7 $offset $passes [expr {2 * $shape * $escalation}] [expr {$marker * $escalation}] \
      [expr {4 * $shape * $escalation}] [expr {$escalation > 1 ? 0.99 : 0.95}] $mode 0]
  }
  set before $violations
  set violations [step $arguments]
  if {$in_round > [llength $targeted] && $violations > 19 * $before / 20 && $escalation < 8} {
    set escalation [expr {2 * $escalation}]
  }
  set finished [expr {$escalation >= 2 && $violations <= $left_max}]
}
drt::step_end
close $steps
}

# round saved, the next one starts in a new session
if {$violations > 0 && !$finished} {
  write_db $progress.new.odb
  file rename -force $progress.new.odb $progress.odb
  set file [open $progress.txt w]
  puts $file [list $step $violations $escalation]
  close $file
  # the pins of earlier stops belong to the wires of the round before
  file delete $progress.destroy
  exit
}

# A net left open stays in the database for sign-off to find, and is listed.
set report [open $reports/route_open.txt w]
set open 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    puts $report [$net getName]
    incr open
  }
}
puts $report "$open nets without wires"
puts $report "$violations violations left to the ECO stage"
close $report
puts "droute: $open nets without wires"

# The routed database is kept before fill, so a failure after the router
# costs no routing.
write_db $run/route_unfilled.odb

# fill every row, taps kept; SLVT cells need fill of their own implant
filler_placement [concat $fill_cells $fill_cells_slvt]
check_placement -verbose
connect_supplies

write_db $run/route.odb
file delete $progress.odb $progress.txt
