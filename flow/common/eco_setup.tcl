# The ECO's two scripts share this: the level's libraries, constraints and
# parasitics, on the database named by eco_input.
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
  read_db $eco_input
  define_corners slow fast
  read_top_liberty SS slow
  read_top_liberty FF fast
} else {
  read_db $eco_input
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

