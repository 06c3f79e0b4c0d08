source flow/config.tcl
source flow/settings.tcl
set run $::env(RUN_DIR)
set views $run/views
set view_name $::env(VIEW)
file mkdir $views

if {$view_name eq "abstract"} {
  read_db $run/final.odb

  # abstract
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # netlists
  # Fill, decap and tap cells have no function, so only the power netlist
  # keeps them.
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_power.v
} else {
  # One corner a session, because with both loaded the fast model gets the
  # slow corner's clock-to-output.
  set corner $view_name
  set tag [dict get {ss SS ff FF} $corner]
  define_corners $corner
  foreach lib [concat [liberty_files $vt_first $tag] [liberty_files $vt_repair $tag]] {
    read_liberty $lib
  }
  read_liberty $sram_lib
  read_db $run/final.odb

  # parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $view/rcx_patterns.rules
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef

  # The model is written from a copy of the SDC without its input driver,
  # which write_timing_model would count into every arc, clock ports included.
  set channel [open $::env(SDC_FUNC)]
  set lines [split [read $channel] \n]
  close $channel
  set sdc $run/views_$corner.sdc
  set channel [open $sdc w]
  puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
  close $channel

  # timing model
  set ::clock_tree_built 1
  read_sdc $sdc
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}
