# Sourced by flow/cts.tcl ahead of its hold repair (runs, scan order by clock
# arrival).
#
# Scan chains reordered by clock arrival once the tree is built
# The chains are stitched by location at global placement, before any clock
# tree exists, so a flop's scan input is often clocked a few picoseconds after
# the flop that drives it. A direct QN to SI connection at FF has about 14 ps
# of hold slack at zero skew, 4 ps over the flow's 10 ps margin, so most of
# those inputs get a hold buffer. Flops on one clock net share most of their
# clock path, so derates cost them little. Here each chain keeps its flops but
# takes them a clock net at a time, from the latest mean arrival to the
# earliest in bins of scan_order_bin ps, each bin swept along x and turning at
# the end of the band.
#
# Reads the chain listing of global placement ($run/scan_chains.txt) and
# writes the new one to $scan_order_file.

if {![info exists scan_order_bin]} {
  set scan_order_bin 8.0
}
if {![info exists scan_order_file]} {
  set scan_order_file $run/scan_chains_cts.txt
}

proc scan_min_arrival {inst} {
  set pin [get_pins "[$inst getName]/CLK"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} {
    error "scan order: no clock arrival at [$inst getName]"
  }
  set arrival [$path arrival]
  if {[catch {expr {$arrival >= 0 && $arrival < 1e-8}} valid] || !$valid} {
    error "scan order: no clock arrival at [$inst getName]"
  }
  return [expr {$arrival * 1e12}]
}

# hold slack of every scan input against the flow's margin (get_property
# gives the library's unit, ps)
proc scan_hold_count {flops} {
  sta::worst_slack -min
  set failing 0
  set worst inf
  foreach flop $flops {
    set slack [get_property [get_pins "[$flop getName]/SI"] slack_min]
    if {![string is double -strict $slack]} {
      error "scan order: no hold slack at [$flop getName]/SI"
    }
    if {$slack < $::hold_margin} {
      incr failing
    }
    set worst [expr {min($worst, $slack)}]
  }
  return [list $failing $worst]
}

# chains as global placement listed them
set chains {}
set listing [open $run/scan_chains.txt]
while {[gets $listing line] >= 0} {
  if {![regexp {^(\d+) (\S+) (\d+) (.+)$} $line -> chain domain position name]} {
    error "scan order: unparsed line: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan order: no instance $name"
  }
  dict set chain_domain $chain $domain
  dict lappend chains $chain $inst
}
close $listing
if {[dict size $chains] != 8} {
  error "scan order: [dict size $chains] chains listed, not 8"
}

set all_flops [concat {*}[dict values $chains]]
set order_report [open $reports/cts_scan_order.txt w]
lassign [scan_hold_count $all_flops] failing worst
puts $order_report [format "before: %d of %d scan inputs under the %s ps hold margin, worst %.1f ps" \
  $failing [llength $all_flops] $hold_margin $worst]

# Manhattan length of a chain from flop to flop, in um
proc scan_length {flops} {
  set length 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    set length [expr {$length + abs($ax - $bx) + abs($ay - $by)}]
  }
  return [expr {double($length) / $dbu}]
}

proc buffer_input {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    return ""
  }
  return [[$inst findITerm A] getNet]
}

set touched {}
set new_listing [open $scan_order_file w]
dict for {chain flops} $chains {
  # the net that reaches the first scan input from scan_in, buffers kept
  set start_net [[[lindex $flops 0] findITerm SI] getNet]

  # The last flop stays last, so the path from it to scan_out is not
  # touched: that path can share a net with functional loads (the output
  # buffering of scan_out[6] drives a functional buffer), and moving it would
  # change the function.
  set last [lindex $flops end]
  if {[string match *first_stage* [$last getName]]} {
    error "scan order: chain $chain ends on a synchronizer's first stage"
  }
  set last_net [[$last findITerm QN] getNet]

  # flops grouped by clock net; groups binned from the latest mean arrival,
  # each bin swept along x by group centroid, turning at each bin
  set groups {}
  foreach flop [lrange $flops 0 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] \
      [list $flop [scan_min_arrival $flop] [lindex [$flop getLocation] 0]]
  }
  set units {}
  dict for {net members} $groups {
    set arrival [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
    set x [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / [llength $members]}]
    lappend units [list $members $arrival $x]
  }
  set latest [tcl::mathfunc::max {*}[lmap unit $units {lindex $unit 1}]]
  set bins {}
  foreach unit $units {
    dict lappend bins [expr {int(($latest - [lindex $unit 1]) / $scan_order_bin)}] $unit
  }
  set order {}
  set direction increasing
  foreach bin [lsort -integer [dict keys $bins]] {
    foreach unit [lsort -real -$direction -index 2 [dict get $bins $bin]] {
      foreach item [lsort -integer -$direction -index 2 [lindex $unit 0]] {
        lappend order [lindex $item 0]
      }
    }
    set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
  }

  lappend order $last

  # rewire
  set previous $start_net
  set position 0
  foreach flop $order {
    set si [$flop findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      lappend touched $old
      $si disconnect
      $si connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
    puts $new_listing "$chain [dict get $chain_domain $chain] $position [$flop getName]"
    incr position
  }
  if {$previous ne $last_net} {
    error "scan order: chain $chain does not end on [$last getName]"
  }
  puts $order_report [format "chain %d: %d flops on %d clock nets, %d bins of %.1f ps, %.0f um of scan wire before, %.0f um after" \
    $chain [llength $order] [dict size $groups] [dict size $bins] $scan_order_bin [scan_length $flops] [scan_length $order]]
}
close $new_listing

# buffers left without loads, and their input nets after them
set removed 0
set pending [lsort -unique $touched]
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [set input [buffer_input $driver]] eq ""} {
      continue
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend next $input
    incr removed
  }
  set pending [lsort -unique $next]
}
puts $order_report "$removed buffers without loads removed"

estimate_parasitics -placement
lassign [scan_hold_count $all_flops] failing worst
puts $order_report [format "after: %d of %d scan inputs under the %s ps hold margin, worst %.1f ps" \
  $failing [llength $all_flops] $hold_margin $worst]
close $order_report
