# ECO EDITS OF THE TOP
# Sourced by flow/common/eco.tcl inside the incremental global route, before
# the repairs. eco_edit_nets returns the signal nets whose wires must go, so
# that the ECO routes them again.
set eco_edit_nets {}

# CLOCK LEAVES OVER THE SLEW LIMIT
# Sign-off holds clock-pin slew to 60 ps at the typical corner. On the first
# routed top, 39 pins were over (141 ps at g_tile[4].tile_wload[44], whose
# leaf buffer drives 24 registers over 138 um of the south band); the SS
# slew that this session reads on those pins was within 3 ps of sign-off's
# typical figure, since the leaves' wires set it. A leaf with a sink over the
# limit below is cut at the widest gaps between its sinks until no buffer
# drives sinks spread over more than the span below: at each cut, the part
# nearer the driver stays, and the other goes behind a new buffer at its
# centre.
set clock_slew_limit 55.0   ;# ps at SS
set clock_span_limit 60.0   ;# um of sinks behind one leaf buffer
source flow/common/clock_tree.tcl
split_slow_clock_leaves $clock_slew_limit $clock_span_limit BUFx8_ASAP7_75t_SL eco_clock_split

# M3 TRACKS UNDER THE M7 STRAPS
# The grid joins each M7 strap to every rail of its net by an M2-to-M7 stack
# whose V2 and V3 arrays have seven cuts across the strap's 0.544 um, so
# that the stack's M3 pad (0.496 um wide) crosses 14 vertical M3 tracks on
# every other rail under the strap. A pin under a strap then has no vertical
# M3 track past the next rail of the strap's net: every violation that the
# detailed route of the top left (10 on the current RTL, 15 on the earlier
# rebuild's ECO) is M3 spacing or a short to VDD or VSS within 0.4 um of a
# strap's centre. The stack above them has one V5 cut
# (via5_6_24_32_1_1_78_78), so two cuts in V2 and V3 keep every level of
# the stack at that cut's count or more: here the arrays become two cuts at
# the same 78 nm pitch, centred where they were, and the M3 pad 0.106 um
# wide (3 tracks). A rail's stack carries the current of one 5.4 um stretch
# of one row.
set stack_block [ord::get_db_block]
set stack_cuts 2
proc eco_narrow_stack_via {block via cuts} {
  set params [$via getViaParams]
  if {[$params getNumCutRows] != 1 || [$params getNumCutCols] <= $cuts} {
    error "stack array [$via getName] is not one row of more than $cuts cuts"
  }
  $params setNumCutCols $cuts
  regsub {_1_[0-9]+_} [$via getName] "_1_${cuts}_" name
  if {$name eq [$via getName] || [$block findVia $name] ne "NULL"} {
    error "stack array [$via getName]: its narrow copy $name cannot be named"
  }
  set new [odb::dbVia_create $block $name]
  $new setViaParams $params
  return $new
}
set stack_kinds [dict create]
foreach name {VIA23_1_7_78_78 VIA34_1_7_78_78} {
  set via [$stack_block findVia $name]
  if {$via eq "NULL"} {
    error "the grid has no stack array $name"
  }
  dict set stack_kinds $name [eco_narrow_stack_via $stack_block $via $stack_cuts]
}
set stack_replaced [dict create]
foreach net_name {VDD VSS} {
  set net [$stack_block findNet $net_name]
  foreach swire [$net getSWires] {
    set old_boxes {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![dict exists $stack_kinds [$via getName]]} continue
      lappend old_boxes $sbox
    }
    foreach sbox $old_boxes {
      set via [$sbox getBlockVia]
      set new [dict get $stack_kinds [$via getName]]
      # The via's origin, which both arrays share at their centre.
      set x [expr {[$sbox xMin] - [[$via getBBox] xMin]}]
      set y [expr {[$sbox yMin] - [[$via getBBox] yMin]}]
      set type [$sbox getWireShapeType]
      dict incr stack_replaced [$via getName]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $new $x $y $type
    }
  }
}
dict for {name via} $stack_kinds {
  if {![dict exists $stack_replaced $name] || [dict get $stack_replaced $name] == 0} {
    error "no stack array $name was found on VDD or VSS"
  }
  puts "eco grid: [dict get $stack_replaced $name] stack arrays $name replaced by [$via getName]"
}
