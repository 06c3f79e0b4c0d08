# Extraction and slack reports of the ECO stage, shared by its repair
# (flow/eco.tcl) and its route (flow/eco_route.tcl).

# extracted parasitics, one rule set for both corners
# The rules carry no via resistance, so the cuts take the platform's values,
# as sign-off's extraction does.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
# Extraction rewrites the routed wires in a form that the detailed router
# reads as open pins, so a session that extracts saves no database after it.
proc extract {name} {
  extract_parasitics -ext_model_file $::view/rcx_patterns.rules
  write_spef $::run/$name.spef
  read_parasitics $name
}

proc read_parasitics {name} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::run/$name.spef
  }
}

proc report_slack {file} {
  set report [open $file w]
  foreach corner {ss ff} {
    puts $report [format "%s setup wns %.1f ps, tns %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
    puts $report [format "%s hold wns %.1f ps, tns %.1f ps" $corner \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $report
}

# worst slack of both corners, and the ten worst setup and hold endpoints
proc report_stage {name} {
  report_slack $::reports/eco_$name.txt
  report_checks -corner ss -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
    > $::reports/eco_${name}_setup.txt
  report_checks -corner ff -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
    > $::reports/eco_${name}_hold.txt
}
