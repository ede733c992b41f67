source flow/common/platform.tcl
set level $::env(LEVEL)
set view $::env(VIEW)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set views [expr {$stage eq "final" ? "build/$level/views" : "build/$level/views_$stage"}]
set_thread_count 8

read_db build/$level/$stage/$level.odb

# ABSTRACT
# Every layer that the block uses is blocked over its whole area, so the top
# routes across it only above the block's top layer.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  exit
}

# TIMING MODEL
# One corner a session: with several corners loaded, every view gets the slow
# clock-to-output. The SDC is read without the driver on the clock port,
# which write_timing_model would add to every arc. Views of the placed block,
# for the top's first placement, have an ideal clock and estimated wires, and
# views of the block with its tree, for the top's tree, estimated wires.
read_platform_liberty $view
set ::views_without_clock_driver 1
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc flow/$level/func.sdc
set_platform_parasitics
if {$stage eq "place"} {
  estimate_parasitics -placement
} elseif {$stage eq "cts"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  # The final views read the final SPEF. extract_parasitics alone leaves the
  # timer without wire parasitics: views written so put the registers
  # 125.4 ps behind the pin at SS, where the SPEF gives 176.1 ps, and their
  # arcs lacked every wire of the block.
  set_propagated_clock [all_clocks]
  read_spef build/$level/final/$level.spef
}
# CLOCK LATENCY
# The top balances its own registers to the block's, so the slow view comes
# with the mean clock arrival at the block's registers, in ps from the pin.
if {$view eq "SS"} {
  set pins [all_registers -clock_pins -edge_triggered]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  set latency [format %.1f [expr {$sum / [llength $pins]}]]
  set stream [open $views/${level}_clock_ss.txt w]
  puts $stream $latency
  close $stream
  puts "register clock latency at SS: $latency ps over [llength $pins] registers"
}

write_timing_model -library_name ${level}_[string tolower $view] -cell_name $level \
  $views/${level}_[string tolower $view].lib

# PIN LIMITS
# The model has no limits of its own on the pins, so a slow scan input at the
# top (3.85 ns) went unjudged. The kit's slew limit is 320 ps.
puts [exec python3 flow/common/view_limits.py $views/${level}_[string tolower $view].lib 320]
