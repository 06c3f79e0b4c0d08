# Trial, not sourced by the flow: inserted into flow/cts.tcl ahead of its hold
# repair, with sram_lead set (20 ps in the trial). Runs record: SRAM write
# register skew.
# SRAMs clocked slightly before the registers that write them
# The tree reaches the east-end SRAMs late, so the registers that drive an SRAM
# and arrive less than sram_lead after its clock get delay buffers ahead of
# their clock pins, one chain for each leaf net and count.
set delay_groups {}
foreach {sram buffer} $sram_buffers {
  set sram_clock [pin_arrival [named_pin $sram clk]]
  foreach name [launch_registers $sram] {
    set pin [get_pins $name/CLK]
    if {[set arrival [pin_arrival $pin]] eq ""} {
      continue
    }
    set count [expr {round(($sram_clock + $sram_lead - $arrival) / $balance_step)}]
    if {$count > 0 && (![dict exists $delay_groups $name] || [dict get $delay_groups $name] < $count)} {
      dict set delay_groups $name $count
    }
  }
}
set chains {}
dict for {name count} $delay_groups {
  set pin [get_pins $name/CLK]
  dict lappend chains [list [get_full_name [get_nets -of_objects $pin]] $count] $pin
}
set skew_report [open $reports/cts_sram_skew.txt w]
set inserted 0
dict for {key pins} $chains {
  lassign $key net_name count
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts $skew_report [format "%s: %d registers, %d buffers" $net_name [llength $pins] $count]
  for {set added 0} {$added < $count} {incr added} {
    insert_buffer -buffer_cell $balance_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location $location -buffer_name sram_skew_$inserted -net_name sram_skew_net_$inserted
    incr inserted
  }
}
puts $skew_report "total $inserted buffers for [dict size $delay_groups] registers"
close $skew_report
detailed_placement
