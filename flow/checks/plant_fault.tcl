set fault $::env(FAULT)
set out $::env(FAULT_OUT)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

switch $fault {
  slvt {
    # every third LVT cell to its SLVT twin, which puts about a third on SLVT
    set count 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin] || [incr count] % 3} {
        continue
      }
      set master [$db findMaster $twin]
      if {$master ne "NULL"} {
        $inst swapMaster $master
      }
    }
    write_db $out
  }
  skew {
    # 48 buffers ahead of the cfg_clk tree delay it by about 850 ps at SS,
    # far more than the two trees can differ, so the check fails whichever
    # of them was later.
    set port [$block findBTerm cfg_clk]
    set net [$port getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set sinks [$net getITerms]
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set master [$db findMaster BUFx2_ASAP7_75t_L]
    set previous $net
    for {set stage 0} {$stage < 48} {incr stage} {
      set buffer [odb::dbInst_create $block $master cfg_clk_delay_$stage]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block cfg_clk_delay_$stage]
      [$buffer findITerm Y] connect $previous
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $previous
    }
    write_db $out
  }
  pins {
    # irq to the east edge, where no pin belongs
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    place_pin -pin_name irq -layer M4 -pin_size {0.192 0.024} -force_to_die_boundary \
      -location [list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax] + [$die yMin]) / 2 / $dbu}]]
    write_db $out
  }
  chain {
    # the scan input of the middle flop of chain 3 left open
    set chain_file [open $::env(SCAN_CHAINS)]
    set members {}
    foreach line [split [read $chain_file] \n] {
      set fields [split $line]
      if {[lindex $fields 0] eq "3"} {
        lappend members [lindex $fields 3]
      }
    }
    close $chain_file
    set flop [$block findInst [lindex $members [expr {[llength $members] / 2}]]]
    [$flop findITerm SI] disconnect
    puts "opened SI of [$flop getName]"
    write_verilog $out
  }
  utilization {
    # every fifth standard cell removed from the floorplan
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && [$master getType] eq "CORE" && [incr count] % 5 == 0} {
        odb::dbInst_destroy $inst
      }
    }
    write_db $out
  }
}
