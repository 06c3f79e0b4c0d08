source flow/tree.tcl
# the timing repair's SLVT cells take SLVT fill (DPL-0050 with LVT fill alone)
set fill_cells_slvt {FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
load_tree_stage $run/groute.odb
read_tree_constraints

# Bounded passes
# At about 150,000 cells the first iteration takes about 1 h 5 min at 12
# threads and 43 to 45 GB, and the second had not reached a tenth of its
# windows after 30 minutes (runs, routing resources), so the router stops
# after its first iteration and the violations left are reported and judged
# by sign-off rather than repaired here. The router counts iterations from 0
# and stops once the count passes -droute_end_iter, so 0 gives one iteration
# and 1 gives two (runs, detailed route bound). 64 is the router's own bound.
set route_end_iteration 0
detailed_route -droute_end_iter $route_end_iteration \
  -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# A net left open stays in the database for sign-off to find, and is listed.
set report [open $reports/route_open.txt w]
set open 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    puts $report [$net getName]
    incr open
  }
}
puts $report "$open nets without wires"
close $report
puts "droute: $open nets without wires"

# The routed database is kept before fill, so a failure after the router
# costs no routing.
write_db $run/route_unfilled.odb

# fill every row, taps kept; SLVT cells need fill of their own implant
filler_placement [concat $fill_cells $fill_cells_slvt]
check_placement -verbose
connect_supplies

write_db $run/route.odb
