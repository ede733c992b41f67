source flow/common/platform.tcl
source flow/common/checks.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
if {$level eq "sca_top"} {
  source flow/sca_top/libraries.tcl
} else {
  set build build/$level
}
# The ECO's detailed route takes the level's routing threads.
if {[info exists route_threads]} {
  set_thread_count $route_threads
} else {
  set_thread_count [expr {[info exists threads] ? $threads : 8}]
}

# DESIGN
if {$level eq "sca_top"} {
  read_top_lef
  read_db $build/route/$level.odb
  define_corners slow fast
  read_top_liberty SS slow
  read_top_liberty FF fast
} else {
  read_db $build/route/$level.odb
  define_corners slow fast
  read_platform_liberty SS slow
  read_platform_liberty FF fast
}
set ::clock_tree_built 1
read_sdc_checked flow/$level/func.sdc
set_propagated_clock [all_clocks]
set_platform_parasitics
set_platform_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $build/eco

# PARASITICS
# Each corner reads the extracted SPEF on its own: annotated once for both,
# the fast corner's hold read a few ps off sign-off's. Extraction drops the
# router's patches from the database in memory, so it runs in a session of
# its own on the written database.
proc read_extracted {odb spef} {
  exec env DESIGN=$odb SPEF=$spef openroad -no_init -no_splash -exit flow/common/extract.tcl \
    >$spef.log 2>@1
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc report_slack {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "eco %s: worst setup %.1f ps, worst hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}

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
lassign [report_slack routed] setup hold

if {$setup >= 0 && $hold >= 0 && [llength $violating] == 0} {
  puts "eco: the routed design meets timing, nothing to change"
  file copy -force $build/route/$level.odb $build/eco/$level.odb
  file mtime $build/eco/$level.odb [clock seconds]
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
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
# Rebuffering builds each net's tree from its global route, and on the routed
# top it stopped with RSZ-0074 on a net whose route reached one of its three
# pins. Setup is then repaired again by sizing and Vt alone.
if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_pin_swap} message]} {
  puts "eco: setup repair stopped ($message), repaired again by sizing alone"
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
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
foreach name $violating {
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
# Each of the router's iterations sweeps the whole die, about an hour on the
# top, so the search is bounded as in the detailed-route stage.
detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 8 -or_seed 1 \
  -verbose 1
check_antennas -report_file $build/reports/eco_antennas.rpt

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

write_db $build/eco/$level.odb

# REPORTS
read_extracted $build/eco/$level.odb $build/eco/${level}_eco.spef
report_slack "after repair"
report_design_area
