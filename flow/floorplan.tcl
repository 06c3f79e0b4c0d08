source flow/setup.tcl

read_verilog $run/synth.v
link_design $design
restrict_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# area from the netlist
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area_of($inst) $area
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
}

# area by unit
set unit_area {}
set unit_cells {}
dict for {unit members} [cells_by_unit $block] {
  set area 0.0
  foreach inst $members {
    set area [expr {$area + $cell_area_of($inst)}]
  }
  dict set unit_area $unit $area
  dict set unit_cells $unit [llength $members]
}
foreach unit [lsort [dict keys $unit_area]] {
  puts [format "unit %-12s %7d cells %9.1f um2" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
if {[llength $macros] != 8} {
  error "expected 8 SRAMs, found [llength $macros]"
}
set macro_area [expr {8 * $macro_area}]

# outline at the starting utilization, taps included
set tap_area [expr {$site_width * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set taps [expr {($core_height / $row_height) * ($aspect * $core_height / $tap_distance + 2)}]
set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / 2.16) * 2.16}]
set core_width [snap [expr {$core_area / $core_height}] 0.432]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, taps %.0f, core %.3f x %.3f um" \
  $cell_area $macro_area $taps $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $view/openRoad/make_tracks.tcl

# lane column wide enough for the resampler at its own density
set lane_column [snap [expr {[dict get $unit_area u_resample] / ($core_height * $lane_density)}] $site_width]
puts [format "lane column %.3f um" $lane_column]

# bank pairs, from the east edge westwards, on whole sites
set macro_width [expr {ceil([[[lindex $macros 0] getMaster] getWidth] / double($dbu) / $site_width) * $site_width}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set pin_channel [snap $pin_channel $site_width]
set pair_width [expr {2 * $macro_width + $pin_channel}]
set core_east [expr {$core_margin + $core_width}]
set pair_x {}
set x $core_east
foreach pair {3 2 1 0} {
  set x [expr {$x - $pair_width}]
  dict set pair_x $pair $x
  if {$pair == $lane_pair + 1} {
    set lane_x1 $x
    set x [expr {$x - $lane_column}]
    set lane_x0 $x
  } elseif {$pair > 0} {
    set x [expr {$x - [snap $back_gap $site_width]}]
  }
}
set front_end_x1 [dict get $pair_x 0]

# Buffer 0 is mirrored and buffer 1 is not, so both pin edges face the
# channel in the middle of the pair.
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_buf\[(\d)\]\.g_bank\[(\d)\]} [string map {\\ {}} $name] -> buffer bank]} {
    error "unexpected SRAM instance $name"
  }
  set x [dict get $pair_x $bank]
  if {$buffer == 0} {
    set orient MY
  } else {
    set x [expr {$x + $macro_width + $pin_channel}]
    set orient R0
  }
  place_macro -macro_name $name -location [list $x $core_margin] -orientation $orient
  $inst setPlacementStatus FIRM
}

# keep-outs between pairs placed back to back
set macro_top [expr {$core_margin + $macro_height + $macro_halo}]
foreach pair {0 2} {
  set x0 [expr {[dict get $pair_x $pair] + $pair_width}]
  set x1 [dict get $pair_x [expr {$pair + 1}]]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($core_margin * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($macro_top * $dbu)}]
}

# rows around the macros and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ordered pins for the south and north neighbors
proc read_pin_order {file} {
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $channel
  return $names
}
proc place_row {names layer x_center y pitch} {
  set track0 0.012
  set x [expr {$x_center - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    set x_track [expr {$track0 + round(($x - $track0) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $layer -location [list $x_track $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
set south_pins [read_pin_order flow/pins/south.txt]
set north_pins [read_pin_order flow/pins/north.txt]
place_row $south_pins $pin_layer_vertical [expr {$core_margin + 0.25 * ($front_end_x1 - $core_margin)}] 0 0.432
place_row $north_pins $pin_layer_vertical [expr {($lane_x0 + $lane_x1) / 2.0}] $die_height 0.192

# the rest on the west edge, in the order the pin placer finds
set west_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni [concat $south_pins $north_pins]} {
    lappend west_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.192

write_db $run/floorplan.odb
