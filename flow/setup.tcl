source flow/config.tcl
source flow/settings.tcl
set run $::env(RUN_DIR)
set reports $run/reports

# libraries and corners
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef

define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach lib [concat [liberty_files $vt_first $tag] [liberty_files $vt_repair $tag]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner [lsearch -inline [liberty_files R $tag] *INVBUF*]
  read_liberty -corner $corner $sram_lib
}

proc restrict_cells {} {
  foreach pattern [concat $::dont_use_cells *_ASAP7_75t_R *_ASAP7_75t_$::vt_repair] {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

# An SDC name that matches nothing stops the stage instead of a warning.
proc read_constraints {sdc} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::strict_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {$status} {
    error "$sdc: $message"
  }
}

proc load_stage {odb} {
  read_db $odb
  source $::view/setRC.tcl
  restrict_cells
}

# unconstrained endpoints, unclocked registers, loops and the like
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup is not clean"
  }
}

proc set_layers {} {
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::clock_min_layer-$::max_layer
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
