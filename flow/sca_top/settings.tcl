set level sca_top
set threads 4
# Detailed routing is most of the run and scales with threads. At 12 it
# peaked at 47.7 GB on a 47 GB machine, so 10 are used.
set route_threads 10

# FLOORPLAN
# Utilization counts cells, taps, tiles and macros over the core on the final
# layout. The top's wires cross the die, so its cells grow more than a tile's.
# Timing-driven placement adds about a quarter to the scan netlist's area in
# repair buffers, and the clock tree and hold buffers come on top.
set utilization_target 0.53
set layout_growth 1.40
set aspect_ratio 2.0
set die_step_x 0.432   ;# a whole number of sites and M5 tracks
set die_step_y 0.54    ;# a row pair
set core_margin 1.08
set tap_distance 25

# The tile array is centred, and the bands around it hold the SRAMs, the
# top's logic and the pins. Below these floors the die grows past the
# utilization target.
set tile_channel 10.0
set side_band_min 70.0
set end_band_min 36.0

# SRAM MACROS
set macro_halo 2.16
set macro_gap 5.4         ;# between macros of one column
set column_gap 22.032     ;# rows for the activation macros' pin logic and hold buffers
set macro_orientations {
  {fakeram_* {R0 MY}}
  {sca_tile {R0 MX}}
}

# PINS
# Each interface by its edge, first match.
set pin_sides {
  {act_* west}
  {wgt_* north}
  {hclk north}
  {hresetn north}
  {ahb_* north}
  {irq north}
  {res_* east}
  {clk south}
  {rst_n south}
  {scan_* south}
  {test_mode south}
}
set centred_pins {}
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M6
set weight_pins_span 60.0   ;# past the array's west end
set register_pins_span 120.0

# POWER
set supply_pin_layer M9
set bump_pitch 50.0
set bump_pad 16.0

# ROUTING
set limits_file signoff/sca_top.limits.toml
set signal_layers M2-M7
set clock_layers M4-M7

# Capacity held back from global routing, by layer, more on the crowded lower
# layers (as in the tile). Over the tiles only M7 is free, so it keeps nearly
# all of its capacity. M5 keeps all of it: under each M7 strap the rails'
# via stacks leave M3 and M5 about one vertical track a gcell, and a reserve
# of a tenth took that last track, so that two nets with pins under a strap
# overflowed there (one cell left on the eighteenth placement's tree; none
# with M5 at 0, where M5 carries 6% of its capacity).
set route_adjustments {M2 0.50 M3 0.40 M4 0.20 M5 0.0 M6 0.10 M7 0.05}

# SCAN
# Chains 0 to 31 run through the tiles, 32 to 34 through the top's clk flops
# and 35 through its hclk flops.
set scan_enable scan_en
set scan_input_ports scan_in*
set scan_output_ports scan_out*
set scan_chains 36
set scan_balance 1.1

# PLACEMENT
set place_density 0.60

# CLOCK TREE
# The tiles' trunk runs on M6 and M7 with SLVT BUFx16f stages of at most
# 160 um. At SS such a stage takes about 47 ps on M7 at double width and 66
# ps on M6 at the layer's width, and the delay per um is within 5% of its
# least from 120 to 200 um. On M5 a stage of 90 um took about 45 ps.
set trunk_stage 160.0
set trunk_layers M6-M7
set cts_cluster_size 24
set cts_cluster_diameter 40   ;# um

# REPAIR
# Margins in ps over the constraints' own uncertainty.
set setup_margin 10
set hold_margin 8
# The ECO repairs setup ahead of functional hold: repaired the other way,
# hold at FF fell from -8.6 to -46.6 ps as the setup repair sped paths up.
set eco_setup_first 1
