# TILE SUPPLY PINS
# The tile's supply pins are its M6 straps, and the top's grid joins them to
# its M7 straps by V6 cuts over each tile. The top's floorplan and grid were
# built by hand once on the views of an earlier tile layout, whose M6 straps
# stood every 10.8 um; the signed-off tile has them every 5.4 um at other
# places, which sign-off's macros check found. This stage makes the database
# agree with the tile's final LEF: the tile's supply pins take the LEF's
# shapes, and the V6 cuts over each tile are laid again where the top's M7
# straps cross them. On a database built on the final views it lays the same
# cuts again.
#
# The database keeps the LEF that it was built with, and its pins' shapes
# can't be removed, so the design goes through DEF: run with DESIGN (the
# database in) and DEF, it writes the DEF; run with DEF and OUTPUT (the
# database out), it reads the LEFs, the tile's final one among them, and the
# DEF, and lays the cuts.
source flow/sca_top/settings.tcl
source flow/sca_top/libraries.tcl
source flow/common/checks.tcl
if {[info exists ::env(DESIGN)]} {
  read_db $::env(DESIGN)
  write_def $::env(DEF)
  exit
}
read_top_lef
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The supply pins' shapes in the LEF, in database units of the tile.
proc lef_supply_pins {file dbu} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins [dict create]
  foreach name {VDD VSS} {
    if {![regexp "PIN $name\\s(.*?)END $name\\s" $text -> body]} {
      error "$file has no pin $name"
    }
    set shapes {}
    set layer ""
    foreach statement [split $body ";"] {
      set words [string trim $statement]
      if {[regexp {^(?:PORT\s+)?LAYER\s+(\S+)$} $words -> layer]} continue
      if {[regexp {^(?:PORT\s+)?(?:LAYER\s+\S+\s+)?RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $words -> x1 y1 x2 y2]} {
        if {$layer eq ""} {
          error "$file: a rectangle of pin $name has no layer"
        }
        lappend shapes [list $layer {*}[lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}]]
      }
    }
    if {[llength $shapes] == 0} {
      error "$file: pin $name has no rectangle"
    }
    dict set pins $name [lsort $shapes]
  }
  return $pins
}

proc master_supply_pins {master} {
  set pins [dict create]
  foreach name {VDD VSS} {
    set shapes {}
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins $name [lsort $shapes]
  }
  return $pins
}

set lef_pins [lef_supply_pins $tile_views/sca_tile.lef $dbu]
set tiles [instances_of sca_tile *]
set master [[lindex $tiles 0] getMaster]
set master_pins [master_supply_pins $master]

# The tile's LEF as read, against the file's text.
if {$master_pins ne $lef_pins} {
  error "the tile's supply pins as read differ from $tile_views/sca_tile.lef"
}

# A shape of the tile, in the top's coordinates.
proc placed {inst x1 y1 x2 y2} {
  set box [$inst getBBox]
  set lx [$box xMin]; set ly [$box yMin]; set hx [$box xMax]; set hy [$box yMax]
  switch [$inst getOrient] {
    R0 { return [list [expr {$lx + $x1}] [expr {$ly + $y1}] [expr {$lx + $x2}] [expr {$ly + $y2}]] }
    MX { return [list [expr {$lx + $x1}] [expr {$hy - $y2}] [expr {$lx + $x2}] [expr {$hy - $y1}]] }
    MY { return [list [expr {$hx - $x2}] [expr {$ly + $y1}] [expr {$hx - $x1}] [expr {$ly + $y2}]] }
    R180 { return [list [expr {$hx - $x2}] [expr {$hy - $y2}] [expr {$hx - $x1}] [expr {$hy - $y1}]] }
    default { error "tile [$inst getName] has orientation [$inst getOrient]" }
  }
}

# CUTS
set removed 0
set added 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swires [$net getSWires]
  if {[llength $swires] != 1} {
    error "$name has [llength $swires] special wirings, one expected"
  }
  set swire [lindex $swires 0]
  foreach tile $tiles {
    set tbox [$tile getBBox]
    set tx1 [$tbox xMin]; set ty1 [$tbox yMin]; set tx2 [$tbox xMax]; set ty2 [$tbox yMax]
    set vias {}
    set straps {}
    foreach sbox [$swire getWires] {
      set x1 [$sbox xMin]; set y1 [$sbox yMin]; set x2 [$sbox xMax]; set y2 [$sbox yMax]
      if {$x2 <= $tx1 || $x1 >= $tx2 || $y2 <= $ty1 || $y1 >= $ty2} continue
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} continue
        if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
          if {$x1 < $tx1 || $x2 > $tx2 || $y1 < $ty1 || $y2 > $ty2} {
            error "a V6 cut of $name crosses the edge of tile [$tile getName]"
          }
          lappend vias $sbox
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
        lappend straps [list $x1 $y1 $x2 $y2]
      }
    }
    if {[llength $vias] == 0} {
      error "no V6 cut of $name over tile [$tile getName]: nothing to copy"
    }
    # The cuts of a full crossing (an M7 strap across a pin) are the copies;
    # pdngen trimmed those at a pin's ends to the overlap, and a strap that
    # reaches past a pin's end gets none here.
    set counts [dict create]
    foreach sbox $vias {
      dict incr counts [$sbox getBlockVia]
    }
    set template ""
    dict for {via count} $counts {
      if {$template eq "" || $count > [dict get $counts $template]} {
        set template $via
      }
    }
    set shape_type [[lindex $vias 0] getWireShapeType]
    foreach sbox $vias {
      if {[$sbox getBlockVia] eq $template} {
        set via_width [expr {[$sbox xMax] - [$sbox xMin]}]
        set via_height [expr {[$sbox yMax] - [$sbox yMin]}]
        break
      }
    }
    foreach sbox $vias {
      odb::dbSBox_destroy $sbox
      incr removed
    }
    set tile_added 0
    foreach shape [dict get $lef_pins $name] {
      lassign $shape layer px1 py1 px2 py2
      if {$layer ne "M6"} continue
      lassign [placed $tile $px1 $py1 $px2 $py2] px1 py1 px2 py2
      foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sx1 < $px1 || $sx2 > $px2 || $sy1 > $py1 || $sy2 < $py2} continue
        if {$sx2 - $sx1 != $via_width || $py2 - $py1 != $via_height} {
          error "a crossing of $name over tile [$tile getName] is [expr {$sx2 - $sx1}] by [expr {$py2 - $py1}], its cuts $via_width by $via_height"
        }
        odb::dbSBox_create $swire $template [expr {($sx1 + $sx2) / 2}] [expr {($py1 + $py2) / 2}] $shape_type
        incr tile_added
      }
    }
    if {$tile_added == 0} {
      error "no M7 strap of $name crosses the supply pins of tile [$tile getName]"
    }
    incr added $tile_added
  }
}
puts "tile supply: $removed V6 cuts over the tiles removed, $added laid on the final pins"

check_supply_pins
write_db $::env(OUTPUT)
