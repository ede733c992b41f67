# MEND OF THE RESET ROUNDS ECO
# The ECO's route left one short on M3 at 361.33, 328.35 um, between net20447
# (engine_alive from QN, which the ECO gives a new load) and the clock leaf
# clknet_1_0__leaf__37748_. The global route had guided net20447's M3 through
# one column of gcells, 0.57 um wide, that holds the clock leaf's M3 jog at
# x = 361.341 um; routed again alone from those guides, net20447 met the jog
# again. Both nets lose their wires, and net20447 its guides.
#
# The incremental global route guides neither a net that only loses its wires
# nor the clock leaf, which had no guides left on the final database, so the
# detailed router would leave it open. Every signal net without wires (these
# two and the nets that the hold stage cut) gets one guide a layer, M1 to M7,
# over its pins' box grown by one gcell, and the router routes it inside. The
# tiles' pins are on M5: guides up to M4 alone left the first route of the
# hold stage's nets 738 violations, shorts on M2 to M7 among them.
# Every other wire is kept.
set eco_input build/sca_top_eco/hold/sca_top.odb
source flow/common/eco_setup.tcl
set build build/sca_top_eco
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_thread_count 14
file mkdir $build/mend $build/reports

remove_fillers
foreach name {net20447 clknet_1_0__leaf__37748_} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "mend: the design has no net $name"
  }
  odb::dbWire_destroy [$net getWire]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}

# GUIDES
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend found $net
    }
  }
  return $found
}
set tech [[ord::get_db] getTech]
set gcell 570
set guided 0
foreach net [unrouted_nets] {
  # Only the two nets above and the hold stage's may be without wires.
  set name [$net getName]
  set hold 0
  foreach iterm [$net getITerms] {
    if {[string match eco_hold_* [[$iterm getInst] getName]]} {
      set hold 1
    }
  }
  if {!$hold && $name ni {net20447 clknet_1_0__leaf__37748_}} {
    error "mend: $name has no wires, and neither this stage nor the hold stage cut it"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength [$net getBTerms]]} {
    error "mend: [$net getName] has no wires and reaches a port"
  }
  set box [odb::Rect]
  $box init [expr {(int([tcl::mathfunc::min {*}$xs] / $gcell) - 1) * $gcell}] \
    [expr {(int([tcl::mathfunc::min {*}$ys] / $gcell) - 1) * $gcell}] \
    [expr {(int([tcl::mathfunc::max {*}$xs] / $gcell) + 2) * $gcell}] \
    [expr {(int([tcl::mathfunc::max {*}$ys] / $gcell) + 2) * $gcell}]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach {layer above} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7 M7 M7} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $box 0
    if {$above ne $layer} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] $box 0
    }
  }
  puts "mend: guide [$net getName] over [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]"
  incr guided
}
puts "mend: $guided nets guided"
global_connect

detailed_route -output_drc $build/reports/mend_drc.rpt -drc_report_iter_step 1 -droute_end_iter 2 -or_seed 1 \
  -verbose 1
check_antennas -report_file $build/reports/mend_antennas.rpt

# Every net with pins must have wires now.
set left [unrouted_nets]
if {[llength $left]} {
  error "mend: [llength $left] nets left without wires: [lmap net [lrange $left 0 9] {$net getName}]"
}

# FILL
set fillers {}
foreach tag [vt_tags] {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins

write_db $build/mend/sca_top.odb
