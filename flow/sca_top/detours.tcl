# Tile rows as {bottom top {tile boxes in um}}
proc tile_rows {} {
  set rows [dict create]
  foreach tile [instances_of sca_tile *] {
    set box [$tile getBBox]
    set key [$box yMin]
    dict lappend rows $key [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set result {}
  foreach key [lsort -integer [dict keys $rows]] {
    set boxes [dict get $rows $key]
    lassign [lindex $boxes 0] x0 bottom x1 top
    lappend result [list $bottom $top $boxes]
  }
  return $result
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

# The row whose tiles a net would have to cross sideways: every pin lies
# within the row's height, and a whole tile lies between the pins
proc crossed_row {net rows} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {[llength $points] < 2} {
    return {}
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  foreach row $rows {
    lassign $row bottom top boxes
    if {$low < $bottom || $high > $top} continue
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 >= $left && $x1 <= $right} {
        return $row
      }
    }
  }
  return {}
}

# The row of tiles that a net would have to cross from bottom to top over
# one tile: every pin lies within that tile's width, with pins below and
# above the row. A tile's own pins on its edge count as outside it.
proc crossed_tile {net rows} {
  set edge 0.5
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2 || [llength [$net getBTerms]]} {
    return {}
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  foreach row $rows {
    lassign $row bottom top boxes
    if {$low >= $bottom + $edge || $high <= $top - $edge} continue
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$left >= $x0 && $right <= $x1} {
        return $row
      }
    }
  }
  return {}
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# The middle of the channel or band above and below a row of tiles
proc height_above {row rows} {
  set index [lsearch -exact $rows $row]
  if {$index == [llength $rows] - 1} {
    return [expr {[lindex $row 1] + 3.0}]
  }
  return [expr {([lindex $row 1] + [lindex $rows [expr {$index + 1}] 0]) / 2.0}]
}

proc height_below {row rows} {
  set index [lsearch -exact $rows $row]
  if {$index == 0} {
    return [expr {[lindex $row 0] - 3.0}]
  }
  return [expr {([lindex $row 0] + [lindex $rows [expr {$index - 1}] 1]) / 2.0}]
}

# The middle of the column channel, or the edge of the array, nearest x
proc nearest_column {row x} {
  set boxes [lsort -real -index 0 [lindex $row 2]]
  set candidates [list [expr {[lindex $boxes 0 0] - 3.0}] [expr {[lindex $boxes end 2] + 3.0}]]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lappend candidates [expr {([lindex $boxes [expr {$index - 1}] 2] + [lindex $boxes $index 0]) / 2.0}]
  }
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $x) < abs($best - $x)} {
      set best $candidate
    }
  }
  return $best
}

# The height to which a crossing is taken: the channel or band nearer to y
proc detour_height {row rows y} {
  set above [height_above $row $rows]
  set below [height_below $row $rows]
  return [expr {abs($above - $y) < abs($below - $y) ? $above : $below}]
}

# The way a net would cross a tile: sideways, up, or not at all
proc net_crossing {net rows} {
  set row [crossed_row $net $rows]
  if {$row ne ""} {
    return [list sideways $row]
  }
  set row [crossed_tile $net $rows]
  if {$row ne ""} {
    return [list up $row]
  }
  return {}
}

# NETS ACROSS TILES
# A net whose pins all lie within a row of tiles, on either side of a
# tile, can only be routed around the tile, and the global router then
# runs it straight over the tile instead: over a tile only M7 is free, and
# it is vertical. The repeater at one end (or a new buffer at the driver)
# is moved to the channel or band nearest it, so that an L-shaped route
# along the free channels joins the pins. A net whose pins all lie within
# one tile's width, below and above it, is left to M7 over the tile, and
# global route ran such nets over columns without M7 capacity instead (two
# nets, 458 cells of overflow): the repeater at one end is moved sideways
# to the nearest channel between the columns, or beyond the array's edge.
proc detour_tile_crossings {buffer_master} {
  set block [ord::get_db_block]
  set rows [tile_rows]
  set moved 0
  set inserted 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set crossings {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      set crossing [net_crossing $net $rows]
      if {$crossing ne ""} {
        lappend crossings [list $net {*}$crossing]
      }
    }
    puts "nets across tiles, pass $pass: [llength $crossings]"
    if {[llength $crossings] == 0} {
      return [list $moved $inserted 0]
    }
    foreach crossing $crossings {
      lassign $crossing net kind row
      if {[net_crossing $net $rows] eq ""} continue
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          lappend loads $iterm
        }
      }
      set target ""
      if {$driver ne "" && [is_repeater [$driver getInst]]} {
        set target [$driver getInst]
      } elseif {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [is_repeater [[lindex $loads 0] getInst]]} {
        set target [[lindex $loads 0] getInst]
      }
      if {$target eq "" && $kind eq "sideways" && $driver ne ""} {
        lassign [pin_point $driver] x y
        set y [detour_height $row $rows $y]
        set name "detour_[$net getName]"
        insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] \
          -buffer_name $name -net_name ${name}_net -location [list $x $y]
        incr inserted
        puts "  [$net getName]: buffer $name at [format {%.1f %.1f} $x $y]"
        continue
      }
      if {$target eq ""} {
        puts "  [$net getName]: no repeater at either end, left"
        continue
      }
      set box [$target getBBox]
      if {$kind eq "sideways"} {
        set x [microns [$box xMin]]
        set y [detour_height $row $rows [microns [$box yMin]]]
      } else {
        set x [nearest_column $row [microns [$box xMin]]]
        set y [microns [$box yMin]]
      }
      $target setLocation [dbu [expr {0.054 * round($x / 0.054)}]] [dbu [expr {0.27 * round($y / 0.27)}]]
      incr moved
      puts [format "  %s (%s): %s to %.1f %.1f um" [$net getName] $kind [$target getName] $x $y]
    }
  }
  set left 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[net_crossing $net $rows] ne ""} {
      incr left
      puts "  still across a tile: [$net getName]"
    }
  }
  return [list $moved $inserted $left]
}
