# MEND OF THE RESET ROUNDS ECO
# The ECO's route left one short on M3 at 361.33, 328.35 um, between net20447
# (engine_alive from QN, which the ECO gives a new load) and the clock leaf
# clknet_1_0__leaf__37748_. Routing net20447 alone again from new guides, every
# other wire kept, ended with the same short at the same place (the router met
# the clock leaf's M3 jog at x = 361.341 um with net20447's M3 on that track).
# Both nets are now routed again from new guides, every other wire kept.
set eco_input build/sca_top_eco/eco/sca_top.odb
source flow/common/eco_setup.tcl
set build build/sca_top_eco
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_thread_count 14
file mkdir $build/mend

remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach name {net20447 clknet_1_0__leaf__37748_} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "mend: the design has no net $name"
  }
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
global_connect

detailed_route -output_drc $build/reports/mend_drc.rpt -drc_report_iter_step 1 -droute_end_iter 2 -or_seed 1 \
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
