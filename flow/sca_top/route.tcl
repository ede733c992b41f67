source flow/common/checks.tcl
source flow/sca_top/settings.tcl
source flow/sca_top/libraries.tcl
source flow/sca_top/detours.tcl
source flow/common/shift_hold.tcl
source flow/common/scan.tcl
source flow/common/clock_tree.tcl
source flow/sca_top/clock_trunk.tcl
set_thread_count $threads

read_top_lef
read_db $build/cts/sca_top.odb
define_corners slow fast
read_top_liberty SS slow
read_top_liberty FF fast
set ::clock_tree_built 1
read_sdc_checked flow/sca_top/func.sdc
set_propagated_clock [all_clocks]
set_platform_parasitics
set_platform_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# NETS ACROSS TILES
# On the tree of the seventeenth placement, 28 nets ran straight over a
# tile in global route, 227 cells of overflow each and 6,376 in all
# (3 congestion iterations). With their repeaters moved into the channels,
# the eighteenth placement's tree ended at 1.
lassign [detour_tile_crossings BUFx4_ASAP7_75t_R] moved inserted left
puts "nets across tiles: $moved repeaters moved, $inserted buffers inserted"
if {$left} {
  error "$left nets still cross a tile sideways"
}
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# No pin access ahead of global route: its access points put the pins on the
# bottom-row tiles' south edges into the first gcell row inside the tile
# (the gcell rows cross that edge 0.18 um inside it), where the tile leaves
# no horizontal capacity and three vertical tracks a gcell, and the route
# overflowed there (25 in 12 cells, probe with the stage's setup and 3
# iterations). Without them the same probe ended at 0, and detailed routing
# finds its own access points. A probe cleared its overflow within three
# iterations, after the router took the non-default rule off one clock net;
# ten bound a failing stage's time.
# The trunk's stages are sized for M6 and M7, and on M4 and M5 at their own
# width its stages took half as long again. The global router takes one layer
# range for every clock net, so the tree's other clock nets route as signals
# in this pass, and the trunk's nets, which carry its rule, as the clock. The
# leaves to the tiles' pins stay with the tree: a pin is on M5 at the tile's
# edge, where the tile leaves M6 no capacity, and on M6 and M7 alone the
# four leaves overflowed there until the router took their rule off (trial
# on the old placement).
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
set tree_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set on_trunk [expr {[$net getNonDefaultRule] eq $trunk_rule}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_trunk 0
    }
  }
  if {!$on_trunk} {
    $net setSigType SIGNAL
    lappend tree_nets $net
  }
}
set_routing_layers -signal $signal_layers -clock $trunk_layers
global_route -congestion_iterations 10 -congestion_report_file $build/reports/congestion.rpt -verbose
foreach net $tree_nets {
  $net setSigType CLOCK
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# TAPS
# The taps are balanced again to the tiles' registers with the global
# route's parasitics (the tree stage read the trunk with placement wires).
estimate_parasitics -global_routing
set tap_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clk_top_.*_tap_out$} [$net getName]]} {
    lappend tap_nets [$net getName]
  }
}
report_clock_groups $tap_nets $build/reports/route_clock_groups_before.rpt
# Where the top's registers come after the tiles' on the whole, the tiles'
# pins are delayed to them first: the taps' wires and trees from the trunk's
# centre take longer than the trunk's branches and the tile's own tree, and
# balanced to the tile's final view (125.4 ps behind the pin, against 177.4
# in its tree-stage view) the tree stage left the taps late with no delay to
# take out.
set tile_delay_step 24.0   ;# ps, a BUFx4 delay buffer at SS
set late [taps_lateness [tile_register_latency]]
set tile_delays [expr {$late > 8.0 ? int(round($late / $tile_delay_step)) : 0}]
puts [format "clock rebalance: the taps' registers %.1f ps after the tiles' in the mean, %d delay buffers ahead of each column's leaf" \
  $late $tile_delays]
if {$tile_delays} {
  global_route -start_incremental
  delay_tile_pins $tile_delays BUFx4_ASAP7_75t_SL
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_tiles.rpt
  estimate_parasitics -global_routing
}
global_route -start_incremental
lassign [rebalance_top_taps [tile_register_latency] BUFx4_ASAP7_75t_SL 8.0] removed added
puts "clock rebalance: $removed delay buffers removed, $added added"
# The gated branches too: balanced only in the tree stage, they spread from
# 56 ps before the tiles' registers to 99 ps after them (fourth trial).
rebalance_clock_gates [tile_register_latency] BUFx4_ASAP7_75t_SL 12.0 23.0
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_taps.rpt
estimate_parasitics -global_routing
set tap_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clk_top_.*_tap_out$} [$net getName]]} {
    lappend tap_nets [$net getName]
  }
}
report_clock_groups $tap_nets $build/reports/route_clock_groups.rpt

# REPAIR AT GLOBAL ROUTE
# The balance above moves the clock by tens of ps after the tree stage's hold
# repair: left to the ECO, functional hold read -40.3 ps here, and the ECO's
# buffers cost it a whole detailed route of its own. Hold is repaired here
# with the global route's parasitics, keeping setup, though each buffer
# updates the global route.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold sca_top $hold_margin route
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

write_db $build/route/sca_top_global.odb
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build/reports/global_route_setup.rpt
