# Pins that the detailed router's incremental step would stop on with DRT-1231
# in a routed database, so that the caller can strip their nets of wires first.
#
# In an incremental step the router gives a window every pin that a via or a
# wire end of the window touches, and stops when none of that pin's access
# points lies in the window. That happens where a saved wire joins a pin in a
# window next to the one that holds the pin's access point. The list is
# wider than the router's own test, since the database keeps only each pin's
# preferred access point.
#
# window: window size in gcells; offsets: the window offsets of the steps to
# come, in gcells. Returns the pins as instance/terminal names.
proc access_pins {window offsets} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
    error "access_pins: the database has no gcell grid"
  }
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set pins {}
  set routed 0
  set joined 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    # via centres and wire ends on the pin layers
    set points {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      if {[[$path cget -layer] getName] in {M1 M2}} {
        set point [$path cget -point]
        lappend points [$point getX] [$point getY]
      }
      while {[$paths getNextShape $shape]} {
        set point [$shape cget -point]
        set layer [[$shape cget -layer] getName]
        set item [$shape cget -shape]
        if {[$item isVia]} {
          set via [$item getTechVia]
          if {$via eq "NULL"} {
            set via [$item getVia]
          }
          set layer [[$via getBottomLayer] getName]
        }
        if {$layer in {M1 M2}} {
          lappend points [$point getX] [$point getY]
        }
      }
    }
    if {$points eq {}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$iterm getBBox]
      set touching {}
      foreach {x y} $points {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          lappend touching $x $y
        }
      }
      set access [$iterm getPrefAccessPoints]
      if {$touching eq {} || $access eq {}} {
        continue
      }
      incr joined
      lassign [$inst getLocation] origin_x origin_y
      set off 0
      foreach offset $offsets {
        set windows {}
        foreach point $access {
          lassign [$point getPoint] x y
          lappend windows [access_window [expr {$origin_x + $x}] [expr {$origin_y + $y}] \
            $grid_x $grid_y $window $offset]
        }
        foreach {x y} $touching {
          if {[access_window $x $y $grid_x $grid_y $window $offset] ni $windows} {
            set off 1
          }
        }
      }
      if {$off} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$routed == 0 || $joined == 0} {
    error "access_pins: $routed routed nets and $joined joined pins"
  }
  puts "access_pins: [llength $pins] of $joined joined pins meet their wire outside the window of\
    their access point ($routed routed nets, windows of $window gcells at offsets $offsets)"
  return $pins
}

# window of a point: gcell index less the offset, in whole windows
proc access_window {x y grid_x grid_y window offset} {
  set column [expr {([access_gcell $x $grid_x] - $offset) / $window}]
  set row [expr {([access_gcell $y $grid_y] - $offset) / $window}]
  return "$column,$row"
}

# index of the last grid line at or below a coordinate
proc access_gcell {value lines} {
  set low 0
  set high [expr {[llength $lines] - 1}]
  if {$value >= [lindex $lines $high]} {
    return $high
  }
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $lines $middle] <= $value} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return $low
}
