source flow/config.tcl
source flow/settings.tcl
set run $::env(RUN_DIR)
set odb [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$run/global_place.odb"}]
read_db $odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc um {value} {
  return [expr {$value / $::dbu}]
}
proc clean {name} {
  return [string map {\\ {}} $name]
}

# outline and utilization
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set width [um [expr {$core_x1 - $core_x0}]]
set height [um [expr {$core_y1 - $core_y0}]]
if {abs($width / $height - $aspect) > 0.05 * $aspect} {
  fail [format "core %.2f x %.2f um is not %.0f:1 east-west" $width $height $aspect]
}
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # fill and decap cells are left out, so the figure also holds after routing
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set used [expr {$area / ($width * $height)}]
puts [format "utilization %.1f%%" [expr {100 * $used}]]
if {$used < $utilization - 0.03 || $used > $utilization + 0.15} {
  fail [format "utilization %.1f%% is far from the %.0f%% start" [expr {100 * $used}] [expr {100 * $utilization}]]
}

# macros: count, orientation, south edge, grid, no overlap, pin edges facing
set site [expr {round(0.054 * $dbu)}]
if {[llength $macros] != 8} {
  fail "[llength $macros] SRAMs placed, 8 expected"
}
set boxes {}
foreach inst $macros {
  set name [clean [$inst getName]]
  set box [$inst getBBox]
  if {![regexp {g_buf\[(\d)\]\.g_bank\[(\d)\]} $name -> buffer bank]} {
    fail "$name is no tile buffer SRAM"
    continue
  }
  set expected [expr {$buffer == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    fail "$name is [$inst getOrient], $expected expected"
  }
  if {[$box yMin] != $core_y0} {
    fail "$name is not flush with the south edge of the core"
  }
  if {[$box xMin] < $core_x0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - $core_x0) % $site != 0} {
    fail "$name is off the placement grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]} {
      fail "$name overlaps $other"
    }
  }
  lappend boxes $name $box
  dict set place $bank $buffer [list [$box xMin] [$box xMax]]
}
set west_edges {}
foreach bank {0 1 2 3} {
  if {![dict exists $place $bank 0] || ![dict exists $place $bank 1]} {
    continue
  }
  lassign [dict get $place $bank 0] x0 x1
  lassign [dict get $place $bank 1] y0 y1
  set channel [um [expr {$y0 - $x1}]]
  if {abs($channel - $pin_channel) > 0.1} {
    fail [format "bank %d pin channel is %.2f um, %.2f expected" $bank $channel $pin_channel]
  }
  lappend west_edges $x0
}
if {$west_edges ne [lsort -integer $west_edges]} {
  fail "bank pairs are not in order 0 to 3 from west to east"
}

# keep-outs: blockages between pairs and no cell inside a halo
set halo [expr {round($macro_halo * $dbu)}]
set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] in {0 0.0 100 100.0}} {
    incr hard
  }
}
if {$hard < 2} {
  fail "$hard placement blockages between bank pairs, 2 expected"
}
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {name macro_box} $boxes {
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMin] < [$macro_box yMax] + $halo} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders rows reach into a macro halo"
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  fail "$open supply pins unconnected"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fail "$net_name has no grid"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        lappend layers [[$pin_box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne $supply_pin_layer} {
    fail "$net_name pins on [lsort -unique $layers], $supply_pin_layer expected"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > [[[$block getTech] findLayer $max_layer] getRoutingLevel]} {
        fail "$net_name has a shape on [$layer getName]"
        break
      }
    }
  }
}

# routing layers
if {$min_layer ne "M2" || $max_layer ne "M7"} {
  fail "signal layers are $min_layer to $max_layer, M2 to M7 expected"
}

# pin sides and neighbor order
set die [$block getDieArea]
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$pin_box eq ""} {
    fail "$name is not placed"
    continue
  }
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set side [expr {$y <= [$die yMin] + 500 ? "south" : $y >= [$die yMax] - 500 ? "north" :
    $x <= [$die xMin] + 500 ? "west" : "east"}]
  foreach {pattern expected} $pin_side {
    if {[string match $pattern $name]} {
      break
    }
  }
  if {$side ne $expected} {
    fail "$name is on the $side edge, $expected expected"
  }
  dict lappend sides $side [list $x $name]
}
foreach {side file} {south flow/pins/south.txt north flow/pins/north.txt} {
  set channel [open $file]
  set order [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  set placed {}
  foreach entry [lsort -integer -index 0 [dict get $sides $side]] {
    lappend placed [lindex $entry 1]
  }
  if {$placed ne $order} {
    fail "$side pins differ from the order in $file"
  }
}

# scan chains
proc clock_root {net} {
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
proc source_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [source_flop [$input getNet]]
    }
  }
  return ""
}
if {$::env(SCAN_HOOK) eq ""} {
  puts "chains: not stitched, no scan hook in the flow yet"
} else {
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master] || [string match DFFLQN* $master]} {
      incr plain
    }
  }
  if {$plain} {
    fail "$plain flip-flops left without scan"
  }
  # the func constraints time each chain's ports against the chain's clock
  set channel [open [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/rcg_func.sdc"}]]
  if {![regexp {set scan_clocks \{([^\}]*)\}} [read $channel] -> scan_clocks]} {
    set scan_clocks {}
  }
  close $channel
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set flop [source_flop [$port getNet]]
    set clocks {}
    set length 0
    while {$flop ne ""} {
      incr length
      lappend clocks [clock_root [[$flop findITerm CLK] getNet]]
      set flop [source_flop [[$flop findITerm SI] getNet]]
    }
    puts "chain $chain: $length flops on [lsort -unique $clocks]"
    if {$length == 0} {
      fail "scan_out\[$chain\] ends no chain"
    } elseif {[llength [lsort -unique $clocks]] != 1} {
      fail "chain $chain crosses clocks [lsort -unique $clocks]"
    } elseif {[lindex $clocks 0] ne [lindex $scan_clocks $chain]} {
      fail "chain $chain is on [lindex $clocks 0], but its ports are timed against [lindex $scan_clocks $chain]"
    }
  }
}

if {$failures} {
  puts "$failures floorplan and scan checks failed on $odb"
  exit 1
}
puts "floorplan and scan checks passed on $odb"
