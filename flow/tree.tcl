source flow/setup.tcl
source flow/late_settings.tcl

# The platform's clock wire estimate is for M2, while the tree is routed
# mostly on M5, which has under half its resistance.
proc load_tree_stage {odb} {
  load_stage $odb
  set_wire_rc -clock -layer M5
  set_layers
}

proc allow_slvt {} {
  unset_dont_use [get_lib_cells */*_ASAP7_75t_$::vt_repair]
  foreach pattern $::dont_use_cells {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

# The flow times one mode, so scan_en is left free in it for the shift paths
# to get hold repair beside the functional ones.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
}
