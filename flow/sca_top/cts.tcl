source flow/sca_top/settings.tcl
source flow/sca_top/libraries.tcl
source flow/sca_top/scan.tcl
source flow/common/ports.tcl
source flow/common/checks.tcl
source flow/sca_top/clock_trunk.tcl
source flow/common/clock_tree.tcl
source flow/common/shift_hold.tcl
set_thread_count $threads

read_top_lef
read_db $build/place/sca_top.odb
define_corners slow fast
read_top_liberty SS slow
read_top_liberty FF fast
read_sdc_checked flow/sca_top/func.sdc
set_platform_parasitics
set_platform_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# The clock's buffers and gates are SLVT. With LVT the trunk took about 45 ps a
# stage at SS and reached the registers 745 ps after the port, against 595.
set tag SL

# CLOCK GATES
foreach gate [clock_gates] {
  $gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_$tag]
}

# TILE TRUNK
build_tile_trunk clk BUFx16f_ASAP7_75t_$tag $trunk_stage

# TOP REGISTERS
# The top's own clk sinks hang on taps of the trunk, one for each region
# around the array, so that each subtree starts near its registers: from a
# single tap at the array's centre, the tree to the registers at the die's
# west and east edges took about 430 ps after the centre. Every tap is fed
# from the trunk's centre over a repeated wire to the middle of its sinks.
# Fed from the trunk's root, the west band's registers shared only the root
# with the rest, and the 5% derate on each side's own path cost about 60 ps
# on paths between the west band and the array (14th placement, slot entry
# to credit, -119.0 ps after the tree; 15th placement, -114.2 ps); fed from the
# centre, they come up to 67 ps after the tiles' registers, with nothing to
# take out. The north and south bands are split at the array's middle: one
# tap each over the band's 440 um came about 22 ps after the tiles' registers
# with nothing to take out. The west band is cut in four by height, the north
# and south bands in four by width, and the array's channels into the middle
# half of its height, in two at its middle, and the outer quarters, which
# join the band beyond them. With the west band in two, the north and south
# bands each in two and the channels in one, the west band's northern tap
# (491 registers and 12 gates) came 33 ps after the tiles' registers with no
# delay to take out, and the channels' tap spread its 443 registers over 476
# to 566 ps (trial at global route); with the channels in two, their taps'
# trees still reached the registers at the array's south and north ends
# along the narrow channels (up to 589 ps), and the bands' taps those near
# the middle channel, 180 um from the tap (up to 537 ps).
set tiles [instances_of sca_tile *]
set array_left [[[lindex $tiles 0] getBBox] xMin]
set array_right [[[lindex $tiles 3] getBBox] xMax]
set array_middle [expr {([[[lindex $tiles 1] getBBox] xMax] + [[[lindex $tiles 2] getBBox] xMin]) / 2}]
set array_top [[[lindex $tiles 0] getBBox] yMax]
set array_bottom [[[lindex $tiles 4] getBBox] yMin]
set array_height_middle [expr {([[[lindex $tiles 4] getBBox] yMax] + [[[lindex $tiles 0] getBBox] yMin]) / 2}]
set clk_net [[$block findBTerm clk] getNet]
set regions {west_1 west_2 west_3 west_4 north_1 north_2 north_3 north_4 south_1 south_2 south_3 south_4
             centre_west centre_east east}
set west_cuts [list [expr {($array_bottom + $array_height_middle) / 2}] $array_height_middle \
  [expr {($array_height_middle + $array_top) / 2}]]
set band_cuts {}
foreach quarter {1 2 3} {
  lappend band_cuts [expr {$array_left + ($array_right - $array_left) * $quarter / 4}]
}
set centre_low [lindex $west_cuts 0]
set centre_high [lindex $west_cuts 2]
set region_pins [dict create]
set region_gates [dict create]
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clk_trunk_root"} continue
  lassign [instance_centre [$iterm getInst]] x y
  set half [expr {$x < $array_middle ? "west" : "east"}]
  if {$x < $array_left} {
    set band 1
    foreach cut $west_cuts {
      if {$y >= $cut} {
        incr band
      }
    }
    set region west_$band
  } elseif {$x > $array_right} {
    set region east
  } elseif {$y >= $centre_low && $y <= $centre_high} {
    set region centre_$half
  } else {
    set column 1
    foreach cut $band_cuts {
      if {$x >= $cut} {
        incr column
      }
    }
    set region [expr {$y > $array_height_middle ? "north" : "south"}]_$column
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend region_gates $region $iterm
  } else {
    dict lappend region_pins $region $iterm
  }
}

# CLOCK GATES' TAPS
# A clock gate on a tap's net is a leaf of the tap's tree, and its registers
# then came behind the gate and a tree of their own, up to 125 ps after the
# tap's registers (14th placement). Each region's gates hang on a tap of
# their own with a shallow tree, fed from the same wire as the registers' tap,
# and the early ones are delayed to the tiles' registers below.
# The taps and the input registers' tree hang on a buffer of their own
# beside the trunk's centre, so that the centre drives only the tiles'
# branches: with the taps' ten wires on it as well, the centre took 110 to
# 120 ps to the two splits 135 um away (tree stage, placement wires).
set centre_inst [$block findInst clk_trunk_centre]
lassign [instance_centre $centre_inst] source_x source_y
set source_net [clock_buffer clk_top_source BUFx16f_ASAP7_75t_$tag $source_x [expr {$source_y - [dbu 1.08]}] \
  [[$centre_inst findITerm A] getNet]]
set source_inst [$block findInst clk_top_source]
set tap_nets {}
set gate_nets {}
set big_gate 96
set big_gates 0
foreach region $regions {
  set pins {}
  set gates {}
  if {[dict exists $region_pins $region]} {
    set pins [dict get $region_pins $region]
  }
  if {[dict exists $region_gates $region]} {
    set gates [dict get $region_gates $region]
  }
  if {![llength $pins] && ![llength $gates]} continue
  set insts {}
  foreach iterm [concat $pins $gates] {
    lappend insts [$iterm getInst]
  }
  lassign [centre_of $insts] x y
  # Each tap's wire runs in the channels: along the middle horizontal channel
  # and then up or down the band for the west and east bands and the array's
  # channels, up or down the middle vertical channel and then along the band
  # for the north and south bands. Straight from the source, the west taps'
  # wires crossed the tiles, the legalizer put their repeaters up to 55 um
  # off the line, and the four taps came 48 to 91 ps after the tiles'
  # registers at global route.
  if {[string match north_* $region] || [string match south_* $region]} {
    set corner [list $source_x $y]
  } else {
    set corner [list $x $source_y]
  }
  set wire [clock_path clk_top_${region}_wire BUFx16f_ASAP7_75t_$tag \
    [list $source_x $source_y {*}$corner $x $y] [dbu $trunk_stage] $source_net]
  # Gates of more than big_gate registers take a buffer of their own from the
  # region's wire instead of a leaf of the gates' tap: behind the tap's two
  # levels of the tree builder's buffers and a tree of their own over 128
  # registers, two such gates of the west band's second region came 95 ps
  # after the tiles' registers at global route, with no delay buffer ahead of
  # them to take out. The buffers stand where the gates' tap would, so that
  # each drives its own wire to its gate: beside the gates, 77 to 147 um from
  # the wire's last repeater, they made the net that feeds the region's taps
  # that much longer, and the north band's taps came up to 45 ps later.
  set gate_insts {}
  foreach iterm $gates {
    lappend gate_insts [$iterm getInst]
  }
  if {[llength $gate_insts]} {
    lassign [centre_of $gate_insts] gates_x gates_y
  }
  set shared_gates {}
  foreach iterm $gates {
    set gate [$iterm getInst]
    if {[llength [[[$gate findITerm GCLK] getNet] getITerms]] > $big_gate + 1} {
      set net [clock_buffer clk_top_gate_[incr big_gates] BUFx16f_ASAP7_75t_$tag $gates_x $gates_y $wire]
      $iterm disconnect
      $iterm connect $net
    } else {
      lappend shared_gates $iterm
    }
  }
  set gates $shared_gates
  foreach kind {tap gates} sinks [list $pins $gates] {
    if {![llength $sinks]} continue
    set insts {}
    foreach iterm $sinks {
      lappend insts [$iterm getInst]
    }
    lassign [centre_of $insts] sink_x sink_y
    set net [clock_buffer clk_top_${region}_$kind BUFx16f_ASAP7_75t_$tag $sink_x $sink_y $wire]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    if {$kind eq "tap"} {
      lappend tap_nets [$net getName]
    } else {
      lappend gate_nets [$net getName]
    }
  }
  puts [format "clock taps: %s, %d registers and %d clock gates around %.1f %.1f um, from %s" $region \
    [llength $pins] [llength $gates] [microns $x] [microns $y] [$source_inst getName]]
}
puts "clock taps: $big_gates clock gates of more than $big_gate registers on buffers of their own"


# Every net that the tree builder may buffer: the tap, hclk, and the outputs
# of the clock gates on either.
set tree_nets [concat $tap_nets $gate_nets [list [[[$block findBTerm hclk] getNet] getName]]]
foreach gate [clock_gates] {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
detailed_placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_$tag \
  -buf_list [list BUFx4_ASAP7_75t_$tag BUFx8_ASAP7_75t_$tag BUFx12f_ASAP7_75t_$tag] \
  -sink_clustering_enable -dont_use_dummy_load -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter
repair_clock_nets
set_propagated_clock [all_clocks]

# BALANCE
# Each tap's registers are clocked as late as the tiles' registers, whose
# latency behind the tile's clock pin comes with the tile's slow view.
set tile_register_latency [tile_register_latency]
estimate_parasitics -placement
balance_top_taps $tap_nets $tile_register_latency BUFx4_ASAP7_75t_$tag

# GATED BRANCHES
# The clock gates' branches go to the tiles' registers, as the taps do.
puts "clock gates: [balance_clock_gates BUFx4_ASAP7_75t_$tag 15.0 \
  [expr {[mean_late_arrival [get_pins -of_objects [get_cells -filter "ref_name == sca_tile" *] \
  -filter "name == clk"]] + $tile_register_latency}]] delay buffers ahead of gates"

# INPUT REGISTERS
# The inputs' hold budget counts from the registers' mean clock arrival. The
# registers that capture the activation and weight ports hang on a tree of
# their own from the trunk's centre, clocked ahead of the mean, so that they
# need no hold buffers, which cost about three times their fast-corner delay
# at SS (-123 ps on the weight port after the first tree). The lead is 75 ps:
# with 25 ps, the tree's own spread (leaf wires of up to 40 ps) left some of
# them after the mean, and 16 hold buffers on a weight input cost 141 ps of
# setup (third build). The ports' setup budgets leave room for it. Only the
# data registers take the lead: the ports' control registers (valid, first,
# phase, bank) feed the ingest's own state in the west band, and clocked
# ahead of it they needed hold buffers there (six on the activation port's
# first flag, which then missed setup into act_ready by 104.4 ps on the
# seventeenth placement). They stay on their region's tap, and their own
# inputs take the hold buffers.
set reference_pins [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]
lassign [[$block findInst clk_top_source] getLocation] centre_x centre_y
set capture_flops {}
foreach flop [input_capture_flops {act_* wgt_*}] {
  if {[string match {u_*_ingest.beat_data*} [$flop getName]]} {
    lappend capture_flops $flop
  }
}
puts "clk_inputs: [llength $capture_flops] data registers of the activation and weight ports"
build_capture_tree clk_inputs $capture_flops \
  $source_net $centre_x [expr {$centre_y - [dbu 1.08]}] \
  $tag 75 $reference_pins

# CLOCK LEAVES
# Sign-off holds clock-pin slew to 60 ps at TT, and the leaves' wires set it:
# on the first routed top a leaf buffer drove 24 registers over 138 um of the
# south band (141 ps). Leaves over 55 ps at SS are cut here, by the spread of
# their sinks.
estimate_parasitics -placement
split_slow_clock_leaves 55.0 60.0 BUFx8_ASAP7_75t_$tag clock_split

# TRUNK RULE
# The trunk, the taps' repeated wires and the input registers' wires get
# double width and spacing, which halves their resistance on the upper
# layers and their coupling, and route on M6 and M7 (the route stage): every
# net of the designed tree whose loads are all buffers. Nets that drive
# registers, clock gates or tiles are leaves.
create_ndr -name clock_trunk -width {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunk_nets 0
foreach net [$block getNets] {
  if {![string match clk_*_out [$net getName]]} continue
  set repeater_net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set repeater_net 0
    }
  }
  if {$repeater_net} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk: $trunk_nets nets on the trunk's rule"

# SCAN CHAINS
restitch_top_chains [concat $clk_chain_ports $hclk_chain_ports]

set ::clock_tree_built 1
read_sdc_checked flow/sca_top/func.sdc
set_propagated_clock [all_clocks]
detailed_placement

# REPAIR
estimate_parasitics -placement
file mkdir $build/reports
report_clock_groups $tap_nets $build/reports/cts_clock_groups.rpt
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_shift_hold sca_top $hold_margin cts
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
write_db $build/cts/sca_top.odb

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $build/reports/cts_hold.rpt
