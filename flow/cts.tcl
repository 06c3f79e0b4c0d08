source flow/tree.tcl
load_tree_stage $run/place.odb

read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# SRAM clock pins off the tree builder's macro tree
# The builder would give the SRAMs a tree of their own and clock them far
# from the flops around them, so their pins are joined to the register tree
# once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    lappend srams $inst [$pin getNet]
    $pin disconnect
  }
}

# register trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement

# SRAM clock buffers
# An SRAM clock pin loads a leaf like forty flops, so each SRAM gets a buffer
# of its own beside the pin, on the input net of the nearest leaf buffer of
# ungated flops.
proc root_port {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  set ports [$net getBTerms]
  return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
}

proc drives_flops {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [drives_flops [[$inst findITerm Y] getNet]]} {
    lappend leaves $inst [root_port [[$inst findITerm A] getNet]]
  }
}

set sram_buffers {}
set dbu [$block getDbUnitsPerMicron]
foreach {sram old_net} $srams {
  set pin [$sram findITerm clk]
  set clock [root_port $old_net]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach {buffer root} $leaves {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$root eq $clock && $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated $clock leaf buffer for [$sram getName]"
  }
  set name sram_clock_buffer_[llength $sram_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
  $buffer setLocation [expr {$x - $dbu}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_net_[llength $sram_buffers]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  lappend sram_buffers $sram $buffer
}
detailed_placement

# timing with the built tree and the port budgets that follow it
read_tree_constraints
estimate_parasitics -placement

# cfg_clk tree delayed to the insertion delay of core_clk
# The register file feeds the core datapath directly, so the two trees must
# arrive together at both corners. Buffers are added at the cfg_clk root while
# one more, at the step the last one gave, would bring the larger of the two
# differences (slow corner late arrivals, fast corner early arrivals) down.
# With both corners loaded, the latest arrival is the slow corner's and the
# earliest the fast corner's.
proc mean_arrival {clock min_max} {
  sta::worst_slack -max
  sta::worst_slack -min
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $::port_registers [get_full_name [$pin instance]]]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
    if {$path eq "NULL"} {
      continue
    }
    # a pin that no clock edge reaches reads as NaN or infinity
    set arrival [$path arrival]
    if {![catch {expr {$arrival >= 0 && $arrival < 1e-8}} valid] && $valid} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count * 1e12}]
}

# The specification holds the registers at the ports to the balance, so the
# means are taken over them: registers that a data input reaches or that
# reach an output, as the own clock balance check counts them.
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {test_mode scan_en core_rst_n cfg_rst_n rdr_rst_n}} {
    lappend port_inputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

proc clock_differences {} {
  list [expr {[mean_arrival core_clk max] - [mean_arrival cfg_clk max]}] \
    [expr {[mean_arrival core_clk min] - [mean_arrival cfg_clk min]}]
}

set cfg_port [lindex [[$block findBTerm cfg_clk] getBPins] 0]
set cfg_box [lindex [$cfg_port getBoxes] 0]
set cfg_location [list [expr {[$cfg_box xMax] / double([$block getDbUnitsPerMicron]) + 2.0}] \
  [expr {([$cfg_box yMin] + [$cfg_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
set balance_report [open $reports/cts_balance.txt w]
puts $balance_report "core_clk mean arrival less cfg_clk mean arrival at the port registers"
lassign [clock_differences] slow fast
set step_slow $balance_step
set step_fast $balance_step
for {set added 0} {$added < $balance_buffers_max} {incr added} {
  puts $balance_report [format "%d buffers: slow corner %.1f ps, fast corner %.1f ps" $added $slow $fast]
  flush $balance_report
  set now [expr {max(abs($slow), abs($fast))}]
  set next [expr {max(abs($slow - $step_slow), abs($fast - $step_fast))}]
  if {$next >= $now} {
    break
  }
  insert_buffer -buffer_cell $balance_buffer -net cfg_clk -location $cfg_location \
    -buffer_name cfg_clk_delay_$added -net_name cfg_clk_delay_$added
  lassign [clock_differences] new_slow new_fast
  set step_slow [expr {$slow - $new_slow}]
  set step_fast [expr {$fast - $new_fast}]
  set slow $new_slow
  set fast $new_fast
}
close $balance_report

# gated branches delayed to the ungated flops of their clock
# The tree builder reaches the clock gates by a sparser tree than the flops,
# so a gated branch can arrive 80 ps early at SS. Each gate whose flops arrive
# on average more than half a buffer before the ungated flops of the same
# clock gets that many buffers ahead of its clock pin.
proc gate_above {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  set arrival [$path arrival]
  if {[catch {expr {$arrival >= 0 && $arrival < 1e-8}} valid] || !$valid} {
    return ""
  }
  return [expr {$arrival * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

set gate_pins {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  dict set gate_pins [[sta::sta_to_db_inst $cell] getName] \
    [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
}
sta::worst_slack -max
set gate_report [open $reports/cts_gates.txt w]
set inserted 0
foreach clock {core_clk cfg_clk} {
  set ungated {}
  set gated {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[set arrival [pin_arrival $pin]] eq ""} {
      continue
    }
    set gate [gate_above [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate eq ""} {
      lappend ungated $arrival
    } else {
      dict lappend gated $gate $arrival
    }
  }
  set target [mean $ungated]
  dict for {name arrivals} $gated {
    set count [expr {round(($target - [mean $arrivals]) / $balance_step)}]
    if {$count < 1} {
      continue
    }
    set clock_pin [dict get $gate_pins $name]
    lassign [[$block findInst $name] getLocation] x y
    set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    puts $gate_report [format "%s %s %.1f ps early, %d buffers" $clock $name [expr {$target - [mean $arrivals]}] $count]
    for {set added 0} {$added < $count} {incr added} {
      insert_buffer -buffer_cell $balance_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location $location -buffer_name gate_delay_$inserted -net_name gate_delay_net_$inserted
      incr inserted
    }
  }
}
puts $gate_report "total $inserted buffers"
close $gate_report
detailed_placement

# SRAM clocks against the registers that write them
proc launch_registers {inst} {
  set registers {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [set net [$iterm getNet]] ne "NULL"} {
      lappend frontier $net
    }
  }
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]] || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      dict set seen [$net getName] 1
      set cell [$driver getInst]
      if {[regexp {^(DFF|SDF)} [[$cell getMaster] getName]]} {
        dict set registers [$cell getName] 1
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [set input [$iterm getNet]] ne "NULL"} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return [dict keys $registers]
}

proc named_pin {inst pin} {
  return [get_pins "[$inst getName]/$pin"]
}

sta::worst_slack -max
set sram_report [open $reports/cts_sram_clocks.txt w]
foreach {sram buffer} $sram_buffers {
  set arrivals {}
  foreach name [launch_registers $sram] {
    if {[set arrival [pin_arrival [get_pins $name/CLK]]] ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "no timed register drives [$sram getName]"
  }
  puts $sram_report [format "%s on %s: clock %.1f ps, its %d input registers %.1f to %.1f ps, mean %.1f ps" \
    [$sram getName] [[[$buffer findITerm A] getNet] getName] [pin_arrival [named_pin $sram clk]] \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
}
close $sram_report
report_clock_skew -digits 1 > $reports/cts_skew_before_repair.txt
report_clock_latency -digits 1 > $reports/cts_latency_before_repair.txt

# scan chains taken in order of clock arrival, ahead of the hold repair
source flow/scan/order.tcl

# hold at both corners
# Setup is repaired at global route, on its parasitics, ahead of that stage's
# own hold repair.
allow_slvt
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 40
detailed_placement
check_placement -verbose
connect_supplies

# hold buffers ahead of the SRAM inputs, as chains named by the resizer
set report [open $reports/cts_sram_holds.txt w]
set total 0
foreach {sram old_net} $srams {
  set count 0
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      incr count
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  puts $report "[$sram getName] $count"
  incr total $count
}
puts $report "total $total"
close $report

report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt

write_db $run/cts.odb
