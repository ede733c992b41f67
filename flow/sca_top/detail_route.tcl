source flow/common/checks.tcl
source flow/sca_top/settings.tcl
source flow/sca_top/libraries.tcl
set_thread_count $route_threads

read_top_lef
read_db $build/route/sca_top_global.odb
define_corners slow fast
read_top_liberty SS slow
read_top_liberty FF fast
set ::clock_tree_built 1
read_sdc_checked flow/sca_top/func.sdc
set_propagated_clock [all_clocks]
set_platform_parasitics
set_platform_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# A bounded search: on the eighteenth placement's tree the 0th to 7th
# iterations took 3 h 35 min at 8 threads, after 8 min of pin access, and
# left 64 violations (M4 and M5 rect-only, and spacing); the 8th, the first
# on stubborn tiles, took 35 minutes and left 57, and the 9th and 10th fixed
# none, with 53 more allowed. Whether an end of 8 runs the 8th is read from the next
# run's log. What is left is the ECO's to fix, once the report shows where
# it lies.
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 8 -or_seed 1 -verbose 1
check_antennas -report_file $build/reports/antennas.rpt

write_db $build/route/sca_top_unfilled.odb

# FILL
# Rows take the fill of every Vt that the cells use, since the implant of one
# Vt can't be filled with another's cells.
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

write_db $build/route/sca_top.odb

# REPORTS
report_design_area
