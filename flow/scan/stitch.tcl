set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

proc find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

proc port_net {block name} {
  set bterm [find_port $block $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# swap plain flops for scan flops of the same drive and Vt
set flops {}
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    lappend unscanned [$inst getName]
    continue
  }
  if {![string match DFF* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive vt]} {
    error "scan: [$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: SDFHx${drive}_$vt is not loaded"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set d_net [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  $scan setOrient $orient
  $scan setLocation [lindex $location 0] [lindex $location 1]
  $scan setPlacementStatus $status
  [$scan findITerm D] connect $d_net
  [$scan findITerm CLK] connect $clk_net
  if {$qn_net ne "NULL"} {
    [$scan findITerm QN] connect $qn_net
  }
  lappend flops $scan
}

# group by clock domain
set domains {}
foreach flop $flops {
  set root [clock_root [[$flop findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan: no clock port found for [$flop getName]"
  }
  dict lappend domains $root $flop
}

# one chain per domain, the rest to the domain with the longest chains
set chains_of {}
dict for {domain members} $domains {
  dict set chains_of $domain 1
}
if {[dict size $domains] > $chain_count} {
  error "scan: more clock domains than chains"
}
for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {domain members} $domains {
    set length [expr {double([llength $members]) / [dict get $chains_of $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# each chain is a horizontal band of its domain, east along its lower half and back west
# along its upper half, so both ends lie near the scan pins on the west edge
set chains {}
dict for {domain members} $domains {
  set placed {}
  foreach flop $members {
    lassign [$flop getLocation] x y
    lappend placed [list $flop $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set bands [dict get $chains_of $domain]
  set total [llength $placed]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $total / $bands}]
    set last [expr {($band + 1) * $total / $bands - 1}]
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order {}
    foreach item [concat $lower $upper] {
      lappend order [lindex $item 0]
    }

    # a synchronizer's first stage must not drive scan_out
    set end [expr {[llength $order] - 1}]
    if {[string match *first_stage* [[lindex $order end] getName]]} {
      for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
        if {![string match *first_stage* [[lindex $order $i] getName]]} {
          set moved [lindex $order $i]
          set order [linsert [lreplace $order $i $i] end $moved]
          break
        }
      }
    }
    if {[string match *first_stage* [[lindex $order end] getName]]} {
      error "scan: chain of $domain can only end on a synchronizer"
    }
    lappend chains [list $domain $order]
  }
}

# stitch
set scan_en [port_net $block scan_en]
set tie_nets {}
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set chain_file $run/scan_chains.txt
}
file mkdir [file dirname $chain_file]
set listing [open $chain_file w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] domain order
  set previous [port_net $block [format {scan_in[%d]} $chain]]
  set position 0
  foreach flop $order {
    [$flop findITerm SE] connect $scan_en
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
    puts $listing "$chain $domain $position [$flop getName]"
    incr position
  }

  # scan_out is tied low in the RTL
  set out [find_port $block [format {scan_out[%d]} $chain]]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    lappend tie_nets $old
  }
  $out connect $previous
  puts "scan: chain $chain $domain [llength $order] flops"
}
close $listing

# remove the tie cells that drove scan_out
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

puts "scan: [llength $flops] flops in [llength $chains] chains, [llength $unscanned] reset synchronizer flops left out"
