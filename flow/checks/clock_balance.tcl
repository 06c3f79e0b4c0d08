source flow/config.tcl
set odb [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RUN_DIR)/final.odb"}]
set corner $::env(CORNER)
set tag [dict get {ss SS ff FF} $corner]

# core_clk and cfg_clk reach the chip's pins within 20 ps of each other, and
# their trees inside the block are held to the same figure.
set max_difference 20.0

# one corner per session
read_db $odb

# a clock port that reaches a register directly has no tree behind it
set block [ord::get_db_block]
foreach clock {core_clk cfg_clk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      puts "clock balance FAIL: $clock reaches [$inst getName] directly, so $odb has no clock tree"
      exit 1
    }
  }
}
foreach lib [concat [liberty_files $vt_first $tag] [liberty_files $vt_repair $tag]] {
  read_liberty $lib
}
read_liberty [lsearch -inline [liberty_files R $tag] *INVBUF*]
read_liberty $sram_lib

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# extracted parasitics on a routed database, else estimated as the clock tree stage does
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Static timing takes extracted parasitics only from SPEF: after
# extract_parasitics alone it times the routed nets without their wires, which
# read the cfg_clk port registers 194.4 ps after the core_clk ones at SS on the
# layout of the reset mend, against 45.0 ps from its SPEF (runs, layout of the
# reset mend). The cuts take the platform's resistances, as the ECO stage's
# extraction and sign-off's do.
if {$routed} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $view/rcx_patterns.rules
  set spef [file tempfile spef_name clock_balance.spef]
  close $spef
  write_spef $spef_name
  read_spef $spef_name
  file delete $spef_name
  set parasitics extracted
} else {
  source $view/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

# registers that the ports launch or capture
set held {test_mode scan_en core_rst_n cfg_rst_n rdr_rst_n}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $held} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

# clock arrival at each register, midway between early and late, in ps
puts "corner $corner, $odb, parasitics $parasitics"
puts [format "%-9s %9s %8s %8s %8s %8s %9s %8s" clock "port regs" "mean" earliest latest spread "all regs" "mean"]
foreach clock {core_clk cfg_clk} {
  set all {}
  set ports {}
  foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
    set vertex [lindex [$pin vertices] 0]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    set arrival [expr {($early + $late) / 2 * 1e12}]
    lappend all $arrival
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend ports $arrival
    }
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
  set tree_mean($clock) [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set earliest [tcl::mathfunc::min {*}$ports]
  set latest [tcl::mathfunc::max {*}$ports]
  puts [format "%-9s %9d %8.1f %8.1f %8.1f %8.1f %9d %8.1f" $clock [llength $ports] $mean($clock) \
    $earliest $latest [expr {$latest - $earliest}] [llength $all] $tree_mean($clock)]
}

set difference [expr {abs($mean(core_clk) - $mean(cfg_clk))}]
puts [format "difference of the means: %.1f ps at the port registers, %.1f ps over all registers" \
  $difference [expr {abs($tree_mean(core_clk) - $tree_mean(cfg_clk))}]]
puts [format "core_clk less cfg_clk at the port registers: %+.1f ps" [expr {$mean(core_clk) - $mean(cfg_clk)}]]
if {$difference > $max_difference} {
  puts [format "clock balance FAIL: core_clk and cfg_clk port registers are %.1f ps apart at %s, at most %.0f ps allowed" \
    $difference $corner $max_difference]
  exit 1
}
puts [format "clock balance PASS: core_clk and cfg_clk port registers are %.1f ps apart at %s" $difference $corner]
