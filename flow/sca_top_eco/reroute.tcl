# REROUTE OF THE RESET ROUNDS ECO
# The mend's route ends after its third iteration, as the ECO's, and may leave
# violations between the nets that it routed and their neighbours. Every
# signal net in such a violation, the neighbour too, loses its wires and
# guides, gets one guide a layer over its pins' box, and is routed again.
# Every other wire is kept. The stage stops if its own route leaves a
# violation on a signal net that the ECO's stages edited or between two signal
# nets.
set eco_input build/sca_top_eco/mend/sca_top.odb
source flow/common/eco_setup.tcl
source flow/sca_top_eco/markers.tcl
set build build/sca_top_eco
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_thread_count 14
file mkdir $build/reroute $build/reports

# NETS
set edited [marker_edited_nets {}]
lassign [marker_nets [marker_list $build/reports/mend_drc.rpt] $edited] names kept
puts "reroute: [llength $names] nets in the mend's violations, $kept violations left as they are: $names"
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: the design has no net $name"
  }
  marker_guide $net
}

# ROUTE
# Two iterations more than the mend's route, which spent about 8 minutes in
# its third iteration and about 25 in each of the first two.
if {[llength $names]} {
  detailed_route -output_drc $build/reports/reroute_drc.rpt -drc_report_iter_step 1 -droute_end_iter 4 -or_seed 1 \
    -verbose 1
  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "reroute: $name is left without wires"
    }
  }
  foreach name $names {
    dict set edited $name 1
  }
  lassign [marker_nets [marker_list $build/reports/reroute_drc.rpt] $edited] left kept
  if {[llength $left]} {
    error "reroute: violations left on [llength $left] signal nets: $left"
  }
  puts "reroute: no violation left on a signal net, $kept left as they are"
}
global_connect
check_supply_pins
write_db $build/reroute/sca_top.odb
