# REROUTE OF THE RESET ROUNDS ECO
# The mend's route ends after its third iteration (as the ECO's, see there),
# and may leave a few shorts on the nets that it routed: three on M2 between
# hold-stage nets and their neighbours on the flow of commit 768f32b. Of each
# short in the mend's DRC report, the net that the ECO's stages made (or both
# nets, if neither is) loses its wires and guides, gets one
# guide a layer (M1 to M7) over its pins' box grown by one gcell, and is
# routed again. Every other wire is kept.
set eco_input build/sca_top_eco/mend/sca_top.odb
source flow/common/eco_setup.tcl
set build build/sca_top_eco
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_thread_count 14
file mkdir $build/reroute $build/reports

# SHORTS
set report [open $build/reports/mend_drc.rpt]
set text [read $report]
close $report
set names {}
set shorts 0
foreach {- sources} [regexp -all -inline {violation type: Short\s+srcs: ([^\n]*)} $text] {
  incr shorts
  set pair {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    if {$name in {VDD VSS}} {
      error "reroute: a short with a supply net ($sources) is not rerouted here"
    }
    lappend pair $name
  }
  # A net that the ECO's stages made goes alone; the other keeps its wires.
  set own [lsearch -all -inline $pair eco_*]
  foreach name [expr {[llength $own] ? $own : $pair}] {
    if {$name ni $names} {
      lappend names $name
    }
  }
}
puts "reroute: $shorts shorts in the mend's report, [llength $names] nets: $names"

set tech [[ord::get_db] getTech]
set gcell 570
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: the design has no net $name"
  }
  if {[llength [$net getBTerms]]} {
    error "reroute: $name reaches a port"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set box [odb::Rect]
  $box init [expr {(int([tcl::mathfunc::min {*}$xs] / $gcell) - 1) * $gcell}] \
    [expr {(int([tcl::mathfunc::min {*}$ys] / $gcell) - 1) * $gcell}] \
    [expr {(int([tcl::mathfunc::max {*}$xs] / $gcell) + 2) * $gcell}] \
    [expr {(int([tcl::mathfunc::max {*}$ys] / $gcell) + 2) * $gcell}]
  foreach {layer above} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7 M7 M7} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $box 0
    if {$above ne $layer} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] $box 0
    }
  }
  puts "reroute: guide $name over [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]"
}

if {[llength $names]} {
  detailed_route -output_drc $build/reports/reroute_drc.rpt -drc_report_iter_step 1 -droute_end_iter 2 -or_seed 1 \
    -verbose 1
  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "reroute: $name is left without wires"
    }
  }
}
global_connect
check_supply_pins
write_db $build/reroute/sca_top.odb
