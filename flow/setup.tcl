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

# Only registers keep their unit in the flat netlist, so each gate is given to
# the unit of the nearest register whose input cone holds it.
proc cells_by_unit {block} {
  set frontier {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
      set unit [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
      set owner($inst) [expr {[string match u_* $unit] ? $unit : "top"}]
      lappend frontier $inst
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [info exists owner([set source [$driver getInst]])]} {
          continue
        }
        set owner($source) $owner($inst)
        lappend next $source
      }
    }
    set frontier $next
  }
  set units {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    dict lappend units [expr {[info exists owner($inst)] ? $owner($inst) : "top"}] $inst
  }
  return $units
}

# The merge window's compare-and-select is the congestion risk, so its cells
# are padded to about two thirds of the density around them.
proc pad_merge {} {
  foreach inst [dict get [cells_by_unit [ord::get_db_block]] u_merge] {
    dpl::set_padding_inst $inst $::merge_padding $::merge_padding
  }
}
