# MEND OF THE TOP
# A scripted ECO on the ECO stage's routed database, ahead of the supply and
# Vt stages. Sign-off of the layout without it (its first on the RTL of the
# short-reset mends) read three kinds of miss that the repairs of the ECO do
# not reach; each edit below names its finding. The edits are made on the
# routed database, their nets routed again incrementally, and every other
# wire kept.
set eco_input build/sca_top/eco/sca_top.odb
source flow/common/eco_setup.tcl
source flow/common/clock_tree.tcl
file mkdir $build/mend

# Extracted parasitics of the routed database, as the ECO and Vt stages read
# them.
set spef $build/mend/sca_top_input.spef
read_extracted $eco_input $spef

proc mend_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}
proc mend_net_pins {} {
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
set places_before [mend_places]
set pins_before [mend_net_pins]

remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# 1. CLOCK NETS WITH TOO MANY SINKS
# The route stage's timing repair cloned the clock gate of the job's scale
# and shift registers (clone_1__73037_), and the clone drove 173 clock pins
# directly, with no tree below it: sign-off read 235.6 ps of clock slew at
# TT (limit 60) on 173 pins, 101.4 fF on the gate's output at FF (limit
# 92.16) and 168 of the 175 pins over the 320 ps slew limit at SS. A clock
# net that drives more register clock pins than a leaf of the tree may
# (twice the tree's cluster size) gets leaves: its sinks are halved at the
# median along the longer side of their spread until no part has more than
# the cluster size, and each part goes behind a new buffer at its centre,
# driven from the net.
set leaf_limit [expr {2 * $cts_cluster_size}]
set leaf_cell BUFx8_ASAP7_75t_SL
set leaf_index 0
proc mend_halve {placed size} {
  if {[llength $placed] <= $size} {
    return [list $placed]
  }
  lassign [clock_sink_spread $placed] axis span
  set sorted [lsort -integer -index $axis $placed]
  set half [expr {[llength $sorted] / 2}]
  return [concat [mend_halve [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [mend_halve [lrange $sorted $half end] $size]]
}
set crowded {}
set clock_nets [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![regexp {^S?DF} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set net [get_nets -of_objects $pin]
  dict lappend clock_nets [get_full_name $net] $pin
}
dict for {name pins} $clock_nets {
  if {[llength $pins] <= $leaf_limit} continue
  lappend crowded $name
  set net [get_nets $name]
  set parts [mend_halve [clock_sink_places $pins] $cts_cluster_size]
  foreach part $parts {
    lassign [clock_sink_centre $part] cx cy
    incr leaf_index
    insert_buffer -buffer_cell $leaf_cell -net $net -load_pins [lmap entry $part {lindex $entry 0}] \
      -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
      -buffer_name mend_leaf_$leaf_index -net_name mend_leaf_net_$leaf_index
  }
  puts [format "mend: clock net %s drove %d register clock pins, now %d leaves of at most %d" \
    $name [llength $pins] [llength $parts] $cts_cluster_size]
}
puts "mend: [llength $crowded] clock nets over $leaf_limit register clock pins, $leaf_index leaf buffers added"

# 2. SLEW ON BUFFERED WIRES
# Sign-off read up to 373.2 ps at SS (limit 320) at the inputs of six
# buffers that the ECO's slew repair placed along long wires, each driven by
# a BUFx2 of that repair over the next stretch of wire. A buffer or inverter
# whose load pin this session reads over nine tenths of the limit at SS is
# made stronger: the next drive of its kind and Vt.
set slew_limit 320.0   ;# ps, the kit's Liberty limit
set stronger {
  BUFx2 BUFx4f BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx10 BUFx8 BUFx12f
  BUFx10 BUFx12f BUFx12 BUFx16f BUFx12f BUFx16f
  INVx1 INVx2 INVx2 INVx3 INVx3 INVx4 INVx4 INVx5 INVx5 INVx6 INVx6 INVx8 INVx8 INVx11 INVx11 INVx13
}
set clock_leaf_pins [dict create]
foreach name $crowded {
  dict set clock_leaf_pins $name 1
}
set upsized {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 0.9 * $slew_limit} continue
  set net [get_nets -of_objects $pin]
  if {$net eq "" || [dict exists $clock_leaf_pins [get_full_name $net]]} continue
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![regexp {^((?:BUF|INV)x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> kind vt]} continue
  if {[get_full_name $cell] in $upsized || ![dict exists $stronger $kind]} continue
  set new_master [dict get $stronger $kind]_ASAP7_75t_$vt
  replace_cell $cell $new_master
  lappend upsized [get_full_name $cell]
  puts [format "mend: %s %s to %s for slew %.1f ps at %s" [get_full_name $cell] $master $new_master $slew \
    [get_full_name $pin]]
}
puts "mend: [llength $upsized] drivers made stronger for slew"

# 3. M7 SPACING TO CLOCK WIRES
# Sign-off's routing check read M7 spacing between two clock wires, whose
# non-default rule doubles their spacing, and two signal nets routed beside
# them at 19.38, 213.07 um and 69.14, 183.57 um. The signal nets are routed
# again. The database keeps a bracket in a name escaped.
set mend_nets [list net11893 {u_wgt_ingest.g_bank\[0\].u_sram.macro_read_data\[11\]}]
foreach name $mend_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "mend: the design has no net $name"
  }
}

# 4. HOLD AFTER THE NEW LEAVES
# With its leaves, the cloned gate's registers are clocked earlier than
# under the gate's 235 ps slew, and the Vt stage after the first mend read
# functional hold at FF at -30.6 ps, from job_scale and job_shift to
# u_drain.g_requant[2].u_requant.settings_stage, -21.3 ps after its swaps.
# Hold is repaired here, where buffers can still be placed and routed. The
# new leaf nets have no extracted wires in this session, so their registers
# read clocked early, which errs on the side of more delay.
repair_timing -hold -hold_margin $hold_margin

# 5. M7 WIDTH OF THE CLOCK TRUNK'S RULE
# Sign-off's DRC read M7.W.3 (a width that is an even multiple of the
# minimum) at seven M7 stubs of five trunk nets, where the trunk's
# non-default rule gives M7 0.064 um, twice the minimum; the technology's
# width table on M7 allows 0.032 and 0.16 um. The rule keeps its double
# spacing and takes the minimum width on M7, and the five nets are routed
# again.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "mend: the design has no non-default rule clock_trunk"
}
set trunk_m7 [$trunk_rule getLayerRule [[ord::get_db_tech] findLayer M7]]
if {$trunk_m7 eq "NULL"} {
  error "mend: the rule clock_trunk has no M7 width"
}
$trunk_m7 setWidth [[[ord::get_db_tech] findLayer M7] getWidth]
set trunk_stub_nets {clk_inputs_branch_3_out clk_inputs_wire_1_3_out clk_inputs_wire_2_2_out
  clk_top_north_1_wire_1_out clk_top_north_1_wire_2_out}
foreach name $trunk_stub_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "mend: the design has no net $name"
  }
  lappend mend_nets $name
}
puts "mend: rule clock_trunk takes [ord::dbu_to_microns [$trunk_m7 getWidth]] um on M7, [llength $trunk_stub_nets] trunk nets routed again"

# PLACEMENT
# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $places_before $name] 3] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net whose pins changed, or whose cells moved or changed, loses its
# wires, and the router connects it again.
set places_after [mend_places]
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq [dict get $places_after $name]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name $mend_nets {
  dict set touched $name 1
}
dict for {name names} [mend_net_pins] {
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
puts "mend: $changed cells new, moved or resized, [dict size $touched] nets routed again"
global_route -end_incremental
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build/reports/mend_drc.rpt -drc_report_iter_step 1 -droute_end_iter 8 -or_seed 1 \
  -verbose 1
check_antennas -report_file $build/reports/mend_antennas.rpt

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
