set eco_input build/$::env(LEVEL)/route/$::env(LEVEL).odb
source flow/common/eco_setup.tcl
source flow/common/shift_hold.tcl

# NETS LEFT IN VIOLATION
# Nets that the detailed route left in a violation lose their wires with the
# nets that the repair touches, and are routed again. Supply nets keep theirs.
proc violating_nets {report} {
  if {![file exists $report]} {
    error "no detailed-route violation report at $report"
  }
  set names [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "violation report names net $name, which the design lacks"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set names $name 1
      }
    }
  }
  close $file
  return [dict keys $names]
}
set violating [violating_nets $build/reports/route_drc.rpt]
puts "eco: [llength $violating] nets left in violation by the detailed route"

read_extracted $build/route/$level.odb $build/eco/${level}_routed.spef
lassign [report_slack "routed, both corners loaded"] session_setup session_hold
set judged [judge_corners $build/route/$level.odb $build/eco/${level}_routed.spef routed]
lassign [judged_worst $judged] setup hold

# Hold read alone at each corner came out worse than this session reads it
# (at FF on the routed tile, -4.2 against -1.0 ps in functional mode and -15.0
# against -6.7 ps in shift mode): the ports' delays count from the registers'
# mean clock arrival, which this session takes from both corners. Each hold
# repair aims higher by the difference that it reads before it starts.
proc judged_hold {judged mode} {
  set hold INF
  dict for {key pair} $judged {
    if {[lindex $key 0] ne $mode} continue
    if {$hold eq "INF" || [lindex $pair 1] < $hold} {
      set hold [lindex $pair 1]
    }
  }
  return $hold
}
set func_hold_offset [expr {max(0.0, $session_hold - [judged_hold $judged func])}]
set shift_hold_judged [judged_hold $judged shift]
puts [format "eco: functional hold aims %.1f ps higher, as read alone" $func_hold_offset]

# A level's own edits (flow/LEVEL/eco_edits.tcl) always change the database.
set edits_file flow/$level/eco_edits.tcl
if {$setup >= 0 && $hold >= 0 && [llength $violating] == 0 && ![file exists $edits_file]} {
  puts "eco: the routed design meets timing, nothing to change"
  file copy -force $build/route/$level.odb $build/eco/$level.odb
  file mtime $build/eco/$level.odb [clock seconds]
  file delete $build/eco/${level}_edited.odb
  exit
}

# ECO
# Only new and resized cells may move, so every placed cell is locked around
# the legalizer. A net whose pins changed loses its wires, and the router
# connects it again; every other wire stays.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

set pins_before [net_pins]
set places_before [cell_places]

remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# LEVEL EDITS
# Changes that no repair makes, such as mends of the grid; the nets whose
# wires they meet are routed again.
set edit_nets {}
if {[file exists $edits_file]} {
  source $edits_file
  set edit_nets $eco_edit_nets
}

# SLEW AND CAPACITANCE
# Sign-off found slew over the limit on the top's routed nets: at SS up to
# 2.18 ns on scan inputs' nets, 0.48 ns on scan-enable branches and 1.1 ns on
# one tie cell's net to eleven output buffers, where the limit is 320 ps.
# repair_design leaves nets alone that case analysis holds constant, as the
# functional constraints hold the scan inputs and scan_en, though sign-off
# judges their slew in every mode: it runs with them free. A tie cell's net
# is constant in every mode, so each of its loads takes a tie cell of its own.
report_check_types -max_slew -max_capacitance -violators
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIELOx1_ASAP7_75t_R/L TIELOx1_ASAP7_75t_SL/L
                 TIEHIx1_ASAP7_75t_L/H TIEHIx1_ASAP7_75t_R/H TIEHIx1_ASAP7_75t_SL/H} {
  set master [[ord::get_db] findMaster [lindex [split $tie_pin /] 0]]
  if {$master eq "NULL"} continue
  set used 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      set used 1
      break
    }
  }
  if {$used} {
    repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */$tie_pin] 0]
  }
}
if {[info exists scan_enable]} {
  unset_case_analysis [get_ports $scan_input_ports]
  unset_case_analysis [get_ports $scan_enable]
}
# The tiles' views give their input pins no slew limit, so the top's scan
# nets into them reached 3.8 ns unrepaired; and sign-off read up to 334 ps at
# FF on scan-enable branches that this session's SS read under the limit.
# repair_design works to a design limit a tenth under the kit's 320 ps.
set slew_limit 320.0   ;# ps, the kit's Liberty limit
set_max_transition [expr {0.9 * $slew_limit}] [current_design]
repair_design -slew_margin 10 -cap_margin 10
# repair_design judges a net by its own estimate of the wires, and left a few
# routed nets a few ps over (a scan flop's QN, 322 ps at SS on the top): a
# flop, which has no larger size in use, then drives its net through a
# buffer beside it. The report is read once, so a flop whose output was
# buffered for one pin is known by its name for the net's other pins (on the
# top's second ECO, which keyed this by net, one flop took two buffers in a
# row, since insert_buffer gives the driver's side the new net).
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set buffered_nets {}
set buffered_drivers {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set driver_cell [get_cells -of_objects $driver]
  if {![regexp {^S?DF} [get_property $driver_cell ref_name]]} continue
  set net_name [get_full_name $net]
  if {[get_full_name $driver] in $buffered_drivers} continue
  lappend buffered_drivers [get_full_name $driver]
  lappend buffered_nets $net_name
  set box [[sta::sta_to_db_inst $driver_cell] getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name eco_slew_[llength $buffered_nets] -net_name eco_slew_net_[llength $buffered_nets]
}
puts "eco: [llength $buffered_nets] flop outputs over the slew limit buffered: $buffered_nets"
set_max_transition $slew_limit [current_design]
if {[info exists scan_enable]} {
  set_case_analysis 0 [get_ports $scan_enable]
  set_case_analysis 0 [get_ports $scan_input_ports]
}
report_check_types -max_slew -max_capacitance -violators

# SHIFT-MODE HOLD
if {[info exists scan_enable]} {
  repair_shift_hold $level $hold_margin eco $shift_hold_judged
}

# Functional hold is repaired only where setup keeps its margin: with setup
# violations allowed, the routed tile's hold buffers on input paths took setup
# at SS from -34.1 to -74.6 ps (push_write_row[10], four hold buffers in a
# row, 58.6 ps of hold left at FF). The shift-mode repair above can't see
# functional setup, since only the shift constraints are read there.
# Rebuffering builds each net's tree from its global route, and on the routed
# top it stopped with RSZ-0074 on a net whose route reached one of its three
# pins. Setup is then repaired again by sizing and Vt alone.
proc repair_functional_setup {setup_margin} {
  if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_pin_swap} message]} {
    puts "eco: setup repair stopped ($message), repaired again by sizing alone"
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal
  }
}
set setup_first [expr {[info exists eco_setup_first] && $eco_setup_first}]
if {$setup_first} {
  repair_functional_setup $setup_margin
}
repair_timing -hold -hold_margin [expr {$hold_margin + $func_hold_offset}]
if {!$setup_first} {
  repair_functional_setup $setup_margin
}

# A cell that the repair made wider is not locked, since it may overlap its
# neighbours (seven upsized cells on the routed top); a Vt swap keeps the width.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  set master_before [[ord::get_db] findMaster [lindex [dict get $places_before $name] 3]]
  if {[$master_before getWidth] == [[$inst getMaster] getWidth]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set places_after [cell_places]
set changed_cells 0
set touched {}
# The kit's Vt flavours of a cell differ only in their implant layers, so a
# cell that only changed its Vt keeps its wires.
proc vt_stem {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem
  return $stem
}
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name]} {
    set before [dict get $places_before $name]
    set after [dict get $places_after $name]
    if {$before eq $after} continue
    if {[lrange $before 0 2] eq [lrange $after 0 2] && [vt_stem [lindex $before 3]] eq [vt_stem [lindex $after 3]]} {
      incr vt_swaps
      continue
    }
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [concat $violating $edit_nets] {
  dict set touched $name 1
}
dict for {name names} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed_cells cells new, moved or resized, $vt_swaps Vt swaps, [dict size $touched] nets routed again"

global_route -end_incremental
global_connect

# The edited database, with its global route, is the routing script's input:
# the router may stop (see flow/common/eco_route.tcl) and start again from it.
write_db $build/eco/${level}_edited.odb
