# RESET ROUNDS ECO OF THE TOP
# A functional ECO on the signed-off top (build/sca_top/final), for the
# compute side's reset handshake of eco/sca_top_reset_rounds.patch, with two
# physical mends that sign-off of that layout asked for. The edits are made
# on the routed database, their nets routed again incrementally, and every
# other wire kept.
set eco_input build/sca_top/final/sca_top.odb
source flow/common/eco_setup.tcl
set build build/sca_top_eco
# The final database, written through DEF in the tile-supply stage, keeps no
# global connection rules, so the fill's supply pins need them again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# The route runs at 14 threads, the top's own routes at 10.
set_thread_count 14
file mkdir $build/eco $build/reports

proc eco_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}
proc eco_net_pins {} {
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
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the design has no instance $name"
  }
  return $inst
}
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: the design has no net $name"
  }
  return $net
}
proc eco_pin {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

set places_before [eco_places]
set pins_before [eco_net_pins]

remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# 1. RESET ROUNDS
# The compute side's reset request becomes a toggle that the register port
# echoes, and engine_alive rises at the end of the sixth round after the
# internal reset. The register side is unchanged. The toggle counts the
# rounds of a pair, and the two flip-flops that synchronized hresetn, which
# the compute side no longer reads, count the pairs; they stay on their scan
# chains. Every flip-flop here has only
# QN, so each register's true value comes from the inverter that the
# layout already has, or from a new one.
set rounds_0 {u_job_ctrl.u_sync_request.stage_first\[0\]$_DFF_P_}
set rounds_1 {u_job_ctrl.hresetn_sync$_DFF_P_}
set ack_sync_n [[eco_pin {u_job_ctrl.reset_ack_sync$_DFF_P_} QN] getNet]
set rounds_0_n [[eco_pin $rounds_0 QN] getNet]
set rounds_1_n [[eco_pin $rounds_1 QN] getNet]
set request [eco_net reset_request]
set alive [eco_net engine_alive]
set alive_n [eco_net net20447]      ;# engine_alive from QN through load_slew20484
set running [eco_net net11735]      ;# the internal reset of the job control, high out of reset

# The old next-state cones lose their flip-flops, and what only they fed is
# removed further down.
set old_drivers {}
foreach {flop} [list {engine_alive$_DFFE_PP_} {reset_request$_DFFE_PP_} $rounds_0 $rounds_1] {
  set d [eco_pin $flop D]
  set net [$d getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_drivers [$iterm getInst]
    }
  }
  $d disconnect
}

set eco_cells {
  eco_match        XOR2x1_ASAP7_75t_R  {A ack_sync_n B request Y match}
  eco_advance      AND2x2_ASAP7_75t_R  {A alive_n B match Y advance}
  eco_round_0      INVx1_ASAP7_75t_R   {A rounds_0_n Y round_0}
  eco_round_1      INVx1_ASAP7_75t_R   {A rounds_1_n Y round_1}
  eco_last         AND3x1_ASAP7_75t_R  {A request B round_1 C rounds_0_n Y last}
  eco_not_last     NAND3x1_ASAP7_75t_R {A request B round_1 C rounds_0_n Y not_last}
  eco_go           AND2x2_ASAP7_75t_R  {A advance B last Y go}
  eco_step         AND2x2_ASAP7_75t_R  {A advance B not_last Y step}
  eco_alive_next   OA21x2_ASAP7_75t_R  {A1 alive A2 go B running Y alive_next}
  eco_toggle       XOR2x1_ASAP7_75t_R  {A request B step Y toggle}
  eco_request_next AND2x2_ASAP7_75t_R  {A toggle B running Y request_next}
  eco_pair_end     AND2x2_ASAP7_75t_R  {A step B request Y pair_end}
  eco_count_0      XOR2x1_ASAP7_75t_R  {A round_0 B pair_end Y count_0}
  eco_round_0_next AND2x2_ASAP7_75t_R  {A count_0 B running Y round_0_next}
  eco_carry        AND2x2_ASAP7_75t_R  {A pair_end B round_0 Y carry}
  eco_count_1      XOR2x1_ASAP7_75t_R  {A round_1 B carry Y count_1}
  eco_round_1_next AND2x2_ASAP7_75t_R  {A count_1 B running Y round_1_next}
}
set signals [dict create ack_sync_n $ack_sync_n rounds_0_n $rounds_0_n rounds_1_n $rounds_1_n \
  request $request alive $alive alive_n $alive_n running $running]
set new_insts {}
foreach {name master_name pins} $eco_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: the libraries have no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin signal} $pins {
    if {![dict exists $signals $signal]} {
      dict set signals $signal [odb::dbNet_create $block eco_$signal]
    }
    [$inst findITerm $pin] connect [dict get $signals $signal]
  }
  lappend new_insts $inst
}
foreach {flop signal} [list {engine_alive$_DFFE_PP_} alive_next {reset_request$_DFFE_PP_} request_next \
  $rounds_0 round_0_next $rounds_1 round_1_next] {
  [eco_pin $flop D] connect [dict get $signals $signal]
}

# Cells that now drive nothing are removed, back through their inputs.
set removed 0
set pending $old_drivers
while {[llength $pending] > 0} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[catch {$inst getName}]} continue
  if {[[$inst getMaster] isSequential]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads > 0} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend pending [$other getInst]
        }
      }
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  puts "eco: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  incr removed
}
puts "eco: reset rounds with [llength $new_insts] new cells, $removed cells of the old cones removed"

# Each new cell starts at the centre of the cells that it connects to.
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# 2. CLOCK LEAF OF THE START SYNCHRONIZER
# Sign-off read 93.5 ps of clock slew at TT (limit 60) at five clock pins of
# clknet_4_10_0_clk_top_north_2_tap_out. Its buffer stands at 328.5, 316.4
# um, five of its sinks 35 um east of it and the start request's two
# synchronizer stages 55 um further south. Those two go behind a leaf of
# their own, a buffer beside them driven from the leaf buffer's input, so
# that their clock arrives at about the time of their neighbours'.
set leaf_driver [eco_inst clkbuf_4_10_0_clk_top_north_2_tap_out]
set leaf_parent [[$leaf_driver findITerm A] getNet]
set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] eco_start_sync_leaf]
set leaf_net [odb::dbNet_create $block eco_start_sync_leaf_net]
$leaf_net setSigType CLOCK
[$leaf findITerm A] connect $leaf_parent
[$leaf findITerm Y] connect $leaf_net
set leaf_xs {}
set leaf_ys {}
foreach flop {{u_job_ctrl.u_sync_request.stage_first\[2\]$_DFF_P_} {u_job_ctrl.request_sync$_DFF_P_}} {
  set clk [eco_pin $flop CLK]
  $clk disconnect
  $clk connect $leaf_net
  lassign [[eco_inst $flop] getLocation] x y
  lappend leaf_xs $x
  lappend leaf_ys $y
}
$leaf setLocation [expr {[tcl::mathfunc::min {*}$leaf_xs] - 4000}] \
  [expr {round(([lindex $leaf_ys 0] + [lindex $leaf_ys 1]) / 2.0)}]
$leaf setPlacementStatus PLACED
lappend new_insts $leaf

# 3. SLEW AT wire18704/A
# Sign-off read 324.6 ps at SS (limit 320) at wire18704/A, the end of a
# 168 um wire from wire26788 (BUFx4f, SLVT). A repeater halfway splits it.
set far_pin [eco_pin wire18704 A]
set near [eco_inst wire26788]
lassign [$near getLocation] x0 y0
lassign [[$far_pin getInst] getLocation] x1 y1
set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] eco_repeater]
set repeater_net [odb::dbNet_create $block eco_repeater_net]
[$repeater findITerm A] connect [$far_pin getNet]
$far_pin disconnect
$far_pin connect $repeater_net
[$repeater findITerm Y] connect $repeater_net
$repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
$repeater setPlacementStatus PLACED
lappend new_insts $repeater

# PLACEMENT
# Only new cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [lmap v [$inst getLocation] {ord::dbu_to_microns $v}]"
}

# TIMING OF THE EDITS
# Wires estimated from placement, for the paths through the edits only:
# sign-off judges the routed result.
estimate_parasitics -placement
foreach delay {max min} {
  report_checks -through [get_pins eco_*/Y] -path_delay $delay -format end
  report_checks -from [get_pins u_job_ctrl.request_sync\$_DFF_P_/CLK] -path_delay $delay
}

# ROUTING
# A net whose pins changed, or whose cells moved or changed, loses its
# wires, and the router connects it again.
set places_after [eco_places]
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
dict for {name names} [eco_net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells new, moved or renamed, [dict size $touched] nets routed again"
global_route -end_incremental
global_connect

# The router reads 317 M1 and M2 spacings between the supply rails and the
# pin stubs of clock nets with the trunk's non-default rule, none on a net
# that this ECO touches; sign-off's routing check, which holds such nets to
# the LEF's spacing, read none on the start database. Iterations after the
# third left them as they were, so the route ends there.
detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 2 -or_seed 1 \
  -verbose 1
write_db $build/eco/sca_top_routed.odb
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

# NAMES
# The registers take the names of the mended RTL's synthesis.
[eco_inst $rounds_0] rename {u_job_ctrl.reset_pairs\[0\]$_DFFE_PP_}
[eco_inst $rounds_1] rename {u_job_ctrl.reset_pairs\[1\]$_DFFE_PP_}
[eco_inst {u_job_ctrl.u_sync_request.stage_first\[1\]$_DFF_P_}] rename {u_job_ctrl.u_sync_request.stage_first\[0\]$_DFF_P_}
[eco_inst {u_job_ctrl.u_sync_request.stage_first\[2\]$_DFF_P_}] rename {u_job_ctrl.u_sync_request.stage_first\[1\]$_DFF_P_}

write_db $build/eco/sca_top.odb
