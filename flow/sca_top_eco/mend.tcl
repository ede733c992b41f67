# MEND OF THE RESET ROUNDS ECO
# The ECO's route ends after its third iteration and can leave violations on
# the nets that it routed again. Every signal net in a violation of its
# report, a neighbour whose wires a violation touches as well, loses its wires
# and guides. The incremental global route guides neither a net that only
# loses its wires nor one that the final database keeps no guides for, so the
# detailed router would leave such a net open. Every signal net without wires
# (these and the nets that the hold stage cut) therefore gets one guide a
# layer, M1 to M7, over its pins' box grown by one gcell, and the router routes
# it inside. Every other wire is kept.
set eco_input build/sca_top_eco/hold/sca_top.odb
source flow/common/eco_setup.tcl
source flow/sca_top_eco/markers.tcl
set build build/sca_top_eco
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_thread_count 14
file mkdir $build/mend $build/reports

remove_fillers
lassign [marker_nets [marker_list $build/reports/eco_drc.rpt] [marker_edited_nets {}]] cut kept
puts "mend: [llength $cut] nets in the ECO route's violations, $kept violations left as they are: $cut"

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
foreach name $cut {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "mend: the design has no net $name"
  }
  marker_guide $net
}
set guided [llength $cut]
foreach net [unrouted_nets] {
  # Only the nets above and the hold stage's may be without wires.
  set name [$net getName]
  if {$name in $cut} continue
  set hold 0
  foreach iterm [$net getITerms] {
    if {[string match eco_hold_* [[$iterm getInst] getName]]} {
      set hold 1
    }
  }
  if {!$hold} {
    error "mend: $name has no wires, and neither this stage nor the hold stage cut it"
  }
  marker_guide $net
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
