# Last step of the ECO stage: threshold-voltage swaps on the routed database.
# An SLVT cell has the LVT cell's footprint, pins and blockages, so a swap
# changes no wire and the extraction of the routed database stays valid; the
# GDS then takes the SLVT cell's layout. The ECO route moves wires that the
# repair's estimates did not foresee, so setup misses left after it are taken
# here, and nothing that needs a new route is done.
source flow/tree.tcl
set input $::env(ECO_VT_INPUT)
load_tree_stage $run/$input.odb
read_tree_constraints
source flow/eco_reports.tcl
read_parasitics $input

# the SLVT twin of an LVT combinational cell, or empty
proc slvt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]
      || [$master isSequential] || [$master getType] ne "CORE"} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$twin] 0]
}

# the instances of a path's data part, from its end back to the launching
# register or input port (OpenSTA lists the pins from the end, clock
# network last)
proc data_instances {path_end} {
  set insts {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isSequential]} {
      break
    }
    dict set insts [$inst getName] [$pin instance]
  }
  return $insts
}

# cfg_clk trim
# The ECO moves cfg_clk in whole BUFx4 steps of about 25 ps at SS and 13 ps
# at FF, which left the slow corner 20.2 ps apart against a 20 ps limit, with
# no whole count meeting both corners (runs, clock balance check). The SLVT
# twin of a delay buffer moves cfg_clk a few ps earlier and changes no wire.
# The differences come from the own clock balance check on the routed
# database, run before this stage, and the step of one twin is measured here.
proc check_difference {corner} {
  set file [open $::reports/final_balance_$corner.txt]
  set text [read $file]
  close $file
  if {![regexp {core_clk less cfg_clk at the port registers: ([-+0-9.]+) ps} $text -> value]} {
    error "final_balance_$corner.txt holds no clock difference"
  }
  return $value
}
set slow [check_difference ss]
set fast [check_difference ff]

set block [ord::get_db_block]
set delays {}
foreach inst [$block getInsts] {
  if {[string match cfg_clk_delay_* [$inst getName]]} {
    lappend delays [$inst getName]
  }
}
set delays [lsort $delays]
if {$delays eq ""} {
  error "eco_vt: no cfg_clk delay buffer"
}
set registers [port_registers]
lassign [clock_difference $registers] slow_before fast_before
set delay_master [[[$block findInst [lindex $delays 0]] getMaster] getName]
set delay_twin [slvt_twin [$block findInst [lindex $delays 0]]]
if {$delay_twin eq ""} {
  error "eco_vt: no SLVT twin of $delay_master"
}
replace_cell [get_cells [lindex $delays 0]] $delay_twin
lassign [clock_difference $registers] slow_after fast_after
set slow_step [expr {$slow_after - $slow_before}]
set fast_step [expr {$fast_after - $fast_before}]

set twins 0
set best_error [expr {max(abs($slow), abs($fast))}]
for {set count 1} {$count <= [llength $delays]} {incr count} {
  set miss [expr {max(abs($slow + $count * $slow_step), abs($fast + $count * $fast_step))}]
  if {$miss < $best_error} {
    set twins $count
    set best_error $miss
  }
}
if {$twins == 0} {
  replace_cell [get_cells [lindex $delays 0]] [lindex [get_lib_cells */$delay_master] 0]
}
foreach name [lrange $delays 1 [expr {$twins - 1}]] {
  replace_cell [get_cells $name] $delay_twin
}
set report [open $reports/eco_vt_balance.txt w]
puts $report [format "core_clk less cfg_clk, own check on the routed database: slow corner %+.1f ps, fast corner %+.1f ps" $slow $fast]
puts $report [format "one SLVT delay buffer: %+.1f ps slow, %+.1f ps fast; %d delay buffers" $slow_step $fast_step [llength $delays]]
puts $report [format "%d SLVT delay buffers, expected slow corner %+.1f ps, fast corner %+.1f ps" $twins \
  [expr {$slow + $twins * $slow_step}] [expr {$fast + $twins * $fast_step}]]
close $report

# Every LVT combinational cell on the data part of each setup path that
# misses at SS, or is within the margin, takes its SLVT twin; the paths are
# found again until a pass swaps nothing. Each pass takes only the worst path
# of an endpoint, so an endpoint with many branches needs many passes: on the
# reset mend's layout the passes ended at 10 with u_merge/u_region/oversize_q
# at -19.6 ps behind LVT cells, and swapped nothing after pass 25, at -6.7 ps.
set setup_margin 5
set hold_margin $::eco_hold_margin
set swapped {}
report_slack $reports/eco_vt_before.txt
for {set pass 1} {$pass <= 50} {incr pass} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $setup_margin] {
    dict for {name inst} [data_instances $path_end] {
      if {[dict exists $swapped $name]} {
        continue
      }
      set master [[sta::sta_to_db_inst $inst] getMaster]
      set twin [slvt_twin [sta::sta_to_db_inst $inst]]
      if {$twin ne ""} {
        dict set swapped $name [list $inst [$master getName]]
        replace_cell $inst $twin
        incr count
      }
    }
  }
  puts "eco_vt: pass $pass swapped $count cells"
  if {$count == 0} {
    break
  }
}

# A swap on a hold path at FF within the ECO's hold margin goes back to LVT
# if the cell is on no setup path within the setup margin, and any swap on a
# path that misses hold goes back whatever its setup slack: no hold miss is
# traded for setup.
set reverted 0
set critical {}
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $setup_margin] {
  set critical [dict merge $critical [data_instances $path_end]]
}
foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $hold_margin] {
  dict for {name inst} [data_instances $path_end] {
    if {[dict exists $swapped $name] && (![dict exists $critical $name] || [$path_end slack] < 0)} {
      replace_cell $inst [lindex [get_lib_cells */[lindex [dict get $swapped $name] 1]] 0]
      dict unset swapped $name
      incr reverted
    }
  }
}
puts "eco_vt: [dict size $swapped] cells swapped to SLVT, $reverted swaps taken back for hold"

set report [open $reports/eco_vt.txt w]
puts $report "[dict size $swapped] LVT cells on setup paths within $setup_margin ps at SS swapped to SLVT, $reverted swaps taken back for hold at FF"
close $report
report_stage after
if {[info exists ::env(ECO_VT_OUTPUT)]} {
  write_db $run/$::env(ECO_VT_OUTPUT).odb
}
