source flow/tree.tcl
load_tree_stage $run/route.odb
read_tree_constraints
set block [ord::get_db_block]

source flow/eco_reports.tcl

# parasitics of the routed database, extracted in a session of its own
# (flow/eco_extract.tcl)
read_parasitics route

# where the repairs land, to know which wires to redo
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# and which nets changed their pins: a removed buffer joins two nets, a pin
# swap moves a net to another input of the same cell
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set before [cell_places $block]
set pins_before [net_pins $block]
remove_fillers
global_route -start_incremental

# clock balance on extracted parasitics
# The tree stage balances cfg_clk on placement estimates, which differ from
# extraction on the long core_clk trunk (runs, first sign-off). The
# differences come from the own clock balance check, which loads one corner a
# session and takes each register's arrival midway between early and late, as
# sign-off's port skew does; it runs on the routed database before this stage.
# Only the delay of one buffer is measured here, as a change.
proc check_difference {corner} {
  set file [open $::reports/eco_balance_$corner.txt]
  set text [read $file]
  close $file
  if {![regexp {core_clk less cfg_clk at the port registers: ([-+0-9.]+) ps} $text -> value]} {
    error "eco_balance_$corner.txt holds no clock difference"
  }
  return $value
}
set slow [check_difference ss]
set fast [check_difference ff]

set registers [port_registers]
lassign [clock_difference $registers] slow_before fast_before
set box [lindex [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBoxes] 0]
set dbu [$block getDbUnitsPerMicron]
set ::cfg_delays_made [clock seconds]
set location [list [expr {[$box xMax] / double($dbu) + 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
add_cfg_delay $location
lassign [clock_difference $registers] slow_after fast_after
bypass_buffer [cfg_port_delay]
set slow_step [expr {$slow_before - $slow_after}]
set fast_step [expr {$fast_before - $fast_after}]

# buffers to add (or take out, below zero) at the cfg_clk port
set chain 0
set net [[$block findBTerm cfg_clk] getNet]
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[string match cfg_clk_delay_* [[$iterm getInst] getName]] && [$iterm getIoType] eq "INPUT"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    break
  }
  incr chain
  set net [[$next findITerm Y] getNet]
}
set best 0
set best_error [expr {max(abs($slow), abs($fast))}]
for {set count [expr {-$chain}]} {$count <= $balance_buffers_max} {incr count} {
  set miss [expr {max(abs($slow - $count * $slow_step), abs($fast - $count * $fast_step))}]
  if {$miss < $best_error} {
    set best $count
    set best_error $miss
  }
}
set report [open $reports/eco_balance.txt w]
puts $report [format "core_clk less cfg_clk, own check on the routed database: slow corner %+.1f ps, fast corner %+.1f ps" $slow $fast]
puts $report [format "one buffer: %.1f ps slow, %.1f ps fast; %d buffers at the port" $slow_step $fast_step $chain]
puts $report [format "%+d buffers, expected slow corner %+.1f ps, fast corner %+.1f ps" $best \
  [expr {$slow - $best * $slow_step}] [expr {$fast - $best * $fast_step}]]
close $report
for {set count 0} {$count < $best} {incr count} {
  add_cfg_delay $location
}
for {set count 0} {$count > $best} {incr count -1} {
  bypass_buffer [cfg_port_delay]
}

allow_slvt
# The func SDC holds test_mode at 0, which hides the slew of its net to every
# clock gate's test enable (150 pins over the limit at sign-off), so its net is
# repaired free, as at placement.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100 -max_passes 100 -max_iterations 2000 -verbose
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations

# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that their wires stand.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# rewire every net on a cell that is new, moved or resized, and every net
# whose pins changed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
# the port net feeds another buffer once one is taken out of the chain
set net [[$block findBTerm cfg_clk] getNet]
dict set touched [$net getName] $net
foreach net [dict values $touched] {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
# slack after the repair, the new and rerouted nets on the resizer's estimates
report_slack $reports/eco_repaired.txt
set report [open $reports/eco_repair.txt w]
puts $report "[dict size $touched] nets on new, moved or resized cells or with changed pins lost their wires"
close $report
puts "eco: [dict size $touched] nets to route again"

# The repaired database is saved before the route, which runs in a session
# of its own (flow/eco_route.tcl), so that a stopped route costs no repair.
write_db $run/eco_repair.odb
