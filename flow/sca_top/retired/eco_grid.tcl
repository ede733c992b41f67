# GRID MENDS OF THE ECO
# Sourced by flow/common/eco.tcl inside the incremental global route, before
# the repairs. It mends two faults of the grid that pdn.tcl laid, on the
# routed database, and returns in eco_grid_nets the signal nets whose wires
# the new shapes meet, which the ECO routes again. On a grid that needs
# neither mend it changes nothing.
#
# 1. V6 spacing. pdngen laid the V6 arrays of the core grid's M2-to-M7 stacks
#    at a 66 nm pitch, their cuts 34 nm apart, where the layout rules want
#    45 nm (V6.S.1-2-3: 88,891 markers at sign-off, run record "Top
#    sign-off: first full run"). Each such array is replaced by one at the
#    78 nm pitch that pdn.tcl gives the other V6 connections, with fewer cuts
#    and the same metal on M6 and M7, so that no other shape sees a change.
#
# 2. Rails on the tiles' grid halo. The rows stop short of each tile by the
#    macro halo, and the tile's grid blocks the core grid's via stacks over
#    the same halo, so the rail on the halo's edge had no stack along the
#    tile's span and was fed only from its ends: 20.3% of static drop on VDD
#    and 15.3% on VSS at sign-off, at those rails. Each crossing of such a
#    rail with an M7 strap of its net gets the stack of an ordinary crossing.
set grid_block [ord::get_db_block]
set grid_tech [ord::get_db_tech]
set eco_grid_nets {}

# V6 SPACING
set v6_pitch_min 78   ;# 32 nm cut and 45 nm space, on the 1 nm grid rounded up
proc eco_wider_v6 {block via pitch} {
  set params [$via getViaParams]
  set cut_x [$params getXCutSize]
  set cut_y [$params getYCutSize]
  set cols [$params getNumCutCols]
  set rows [$params getNumCutRows]
  set extent_x [expr {$cols * $cut_x + ($cols - 1) * [$params getXCutSpacing]}]
  set extent_y [expr {$rows * $cut_y + ($rows - 1) * [$params getYCutSpacing]}]
  set space [expr {$pitch - $cut_x}]
  set new_cols [expr {($extent_x + $space) / $pitch}]
  set new_rows [expr {$rows == 1 ? 1 : ($extent_y + $space) / $pitch}]
  if {$new_cols < 1 || $new_rows < 1} {
    error "V6 array [$via getName] has no room for one cut at a $pitch nm pitch"
  }
  set grow_x [expr {($extent_x - ($new_cols * $cut_x + ($new_cols - 1) * $space)) / 2}]
  set grow_y [expr {$rows == 1 ? 0 : ($extent_y - ($new_rows * $cut_y + ($new_rows - 1) * $space)) / 2}]
  $params setNumCutCols $new_cols
  $params setNumCutRows $new_rows
  $params setXCutSpacing $space
  if {$rows > 1} {
    $params setYCutSpacing $space
  }
  $params setXBottomEnclosure [expr {[$params getXBottomEnclosure] + $grow_x}]
  $params setXTopEnclosure [expr {[$params getXTopEnclosure] + $grow_x}]
  $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] + $grow_y}]
  $params setYTopEnclosure [expr {[$params getYTopEnclosure] + $grow_y}]
  set old_box [$via getBBox]
  set width [expr {[$old_box xMax] - [$old_box xMin]}]
  set height [expr {[$old_box yMax] - [$old_box yMin]}]
  set name "via6_7_${width}_${height}_${new_rows}_${new_cols}_${pitch}_${pitch}"
  set new [$block findVia $name]
  if {$new eq "NULL"} {
    set new [odb::dbVia_create $block $name]
    $new setViaGenerateRule [$via getViaGenerateRule]
    $new setViaParams $params
  }
  # The metal on both layers keeps its outline.
  foreach layer {M6 M7} {
    set old_metal {}
    set new_metal {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
        lappend old_metal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach box [$new getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
        lappend new_metal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $old_metal] ne [lsort $new_metal]} {
      error "V6 array $name: its $layer outline $new_metal differs from [$via getName]'s $old_metal"
    }
  }
  return $new
}

set v6_replaced 0
set v6_kinds [dict create]
foreach net_name {VDD VSS} {
  set net [$grid_block findNet $net_name]
  foreach swire [$net getSWires] {
    set old_boxes {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![$via hasParams]} continue
      if {[[$via getBottomLayer] getName] ne "M6"} continue
      set params [$via getViaParams]
      set space_x [$params getXCutSpacing]
      set space_y [$params getYCutSpacing]
      set tight [expr {([$params getNumCutCols] > 1 && [$params getXCutSize] + $space_x < $v6_pitch_min) ||
                       ([$params getNumCutRows] > 1 && [$params getYCutSize] + $space_y < $v6_pitch_min)}]
      if {!$tight} continue
      if {![dict exists $v6_kinds [$via getName]]} {
        dict set v6_kinds [$via getName] [eco_wider_v6 $grid_block $via $v6_pitch_min]
      }
      lappend old_boxes $sbox
    }
    foreach sbox $old_boxes {
      set via [$sbox getBlockVia]
      set new [dict get $v6_kinds [$via getName]]
      set x [expr {[$sbox xMin] - [[$via getBBox] xMin]}]
      set y [expr {[$sbox yMin] - [[$via getBBox] yMin]}]
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $new $x $y $type
      incr v6_replaced
    }
  }
}
dict for {old new} $v6_kinds {
  puts "eco grid: V6 array $old replaced by [$new getName]"
}
puts "eco grid: $v6_replaced V6 arrays laid again at a $v6_pitch_min nm pitch"

# RAILS ON THE TILES' HALO
# A stack is the set of shapes of one rail's net whose centre is the
# crossing's centre, rail and strap left out: vias from M2 to M7 and the
# patches of M3 to M6 between them.
proc eco_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc eco_shape_layers {sbox} {
  if {[$sbox isVia]} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
      set via [$sbox getTechVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$sbox getTechLayer] getName]]
}

set dbu [$grid_block getDbUnitsPerMicron]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set tiles [instances_of sca_tile *]
set stacks_added 0
set new_shapes {}
foreach net_name {VDD VSS} {
  set net [$grid_block findNet $net_name]
  set swires [$net getSWires]
  if {[llength $swires] != 1} {
    error "$net_name has [llength $swires] special wirings, one expected"
  }
  set swire [lindex $swires 0]
  set rails {}
  set straps {}
  set centred [dict create]
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M2" && [$sbox getDX] > [$sbox getDY]} {
      lappend rails $sbox
    } elseif {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
      lappend straps $sbox
    } else {
      dict lappend centred [eco_centre $sbox] $sbox
    }
  }
  # The template: the shapes at the first crossing that has a V2 via.
  set template {}
  foreach rail $rails {
    set cy [lindex [eco_centre $rail] 1]
    foreach strap $straps {
      if {[$strap xMin] < [$rail xMin] || [$strap xMax] > [$rail xMax]} continue
      if {[$strap yMin] > [$rail yMin] || [$strap yMax] < [$rail yMax]} continue
      set key [list [lindex [eco_centre $strap] 0] $cy]
      if {![dict exists $centred $key]} continue
      set shapes [dict get $centred $key]
      set layers [lsort -unique [concat {*}[lmap s $shapes {eco_shape_layers $s}]]]
      if {$layers ne {M2 M3 M4 M5 M6 M7}} continue
      set template [list $key $shapes]
      break
    }
    if {$template ne ""} break
  }
  if {$template eq ""} {
    error "no rail of $net_name has a via stack to M7 to copy"
  }
  lassign $template template_centre template_shapes
  lassign $template_centre tx ty
  # Rails at the halo's edge, along each tile's span.
  foreach tile $tiles {
    set box [$tile getBBox]
    foreach edge_y [list [expr {[$box yMax] + $halo_dbu}] [expr {[$box yMin] - $halo_dbu}]] {
      set edge_added 0
      set edge_rails 0
      foreach rail $rails {
        if {[lindex [eco_centre $rail] 1] != $edge_y} continue
        incr edge_rails
        foreach strap $straps {
          lassign [eco_centre $strap] cx
          if {$cx < [$box xMin] || $cx > [$box xMax]} continue
          if {[$strap xMin] < [$rail xMin] || [$strap xMax] > [$rail xMax]} continue
          if {[$strap yMin] > [$rail yMin] || [$strap yMax] < [$rail yMax]} continue
          if {[dict exists $centred [list $cx $edge_y]]} continue
          set dx [expr {$cx - $tx}]
          set dy [expr {$edge_y - $ty}]
          foreach shape $template_shapes {
            set type [$shape getWireShapeType]
            if {[$shape isVia]} {
              set via [$shape getBlockVia]
              set x [expr {[$shape xMin] - [[$via getBBox] xMin] + $dx}]
              set y [expr {[$shape yMin] - [[$via getBBox] yMin] + $dy}]
              set new [odb::dbSBox_create $swire $via $x $y $type]
            } else {
              set new [odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $dx}] \
                [expr {[$shape yMin] + $dy}] [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}] $type]
            }
            foreach layer [eco_shape_layers $shape] {
              lappend new_shapes [list $layer [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] \
                [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}]]
            }
          }
          dict set centred [list $cx $edge_y] $template_shapes
          incr stacks_added
          incr edge_added
        }
      }
      puts [format "eco grid: %s rail at %.3f um: %d rails, %d stacks laid" $net_name [expr {$edge_y / double($dbu)}] $edge_rails $edge_added]
    }
  }
}
puts "eco grid: $stacks_added via stacks laid on the rails at the edge of the tiles' halo"

# SIGNAL WIRES IN THE WAY
# Each signal net with a wire or via on a layer of a new stack, closer to it
# than the keep-out below, loses its wires and is routed again. The new
# shapes lie on a few rails, so they are sorted into bands by height.
set keep_out 60   ;# nm, above each layer's spacing to a wide shape
proc eco_nets_in_the_way {block new_shapes keep_out} {
  set bands [dict create]
  foreach shape $new_shapes {
    lassign $shape layer x1 y1 x2 y2
    set key [expr {($y1 + $y2) / 2}]
    dict lappend bands $key [list $layer [expr {$x1 - $keep_out}] [expr {$y1 - $keep_out}] \
      [expr {$x2 + $keep_out}] [expr {$y2 + $keep_out}]]
  }
  set band_list {}
  dict for {key boxes} $bands {
    set low [::tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 2}]]
    set high [::tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 4}]]
    lappend band_list [list $low $high $boxes]
  }
  set names {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $iterator begin $wire
    while {!$hit && [$iterator getNextPath $path]} {
      while {!$hit && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set sy1 [$shape yMin]
        set sy2 [$shape yMax]
        foreach band $band_list {
          lassign $band low high boxes
          if {$sy2 <= $low || $sy1 >= $high} continue
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$shape getTechLayer] getName]]
          }
          set sx1 [$shape xMin]
          set sx2 [$shape xMax]
          foreach box $boxes {
            lassign $box layer bx1 by1 bx2 by2
            if {$layer ni $layers} continue
            if {$sx2 > $bx1 && $sx1 < $bx2 && $sy2 > $by1 && $sy1 < $by2} {
              set hit 1
              break
            }
          }
          if {$hit} break
        }
      }
    }
    if {$hit} {
      lappend names [$net getName]
    }
  }
  return $names
}
if {[llength $new_shapes] > 0} {
  set eco_grid_nets [eco_nets_in_the_way $grid_block $new_shapes $keep_out]
}
puts "eco grid: [llength $eco_grid_nets] signal nets meet the new stacks and are routed again"
