Runs
====

Each row is a run that decided something. Figures in the documents name the run
that made them. Report excerpts sit in the records; logs, databases and netlists
stay in the build folder and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - record
     - commit
     - what it decided
   * - Cycle model: dispatch policy and queue depth (``cycle_model.rst``)
     - 5bd2997
     - bank-affine dispatch without spilling, ``QUEUE_DEPTH`` 11, 0.797 of peak at
       16 input channels
   * - Trial synthesis of the tile (``trial_synthesis.rst``)
     - 2d2b8cc
     - ``LANES`` 16, the tile's queue and pairing structure, 41,786 cells
   * - Trial synthesis of the top level (``trial_synthesis_top.rst``)
     - 9912b2e
     - the requantizer's carry-save partial products, and the top's cell count
   * - Placement of both levels (``placement.rst``)
     - 5ee13d0 to this record's last commit
     - both levels placed at full size; the top placed seventeen times, its long wires
       fixed by copies of static settings and of the reset, crossing registers, and
       registers held in place during placement, its judging fixed by the tiles'
       clock latency under ideal clocks and setup repair in the stage (-272.1 ps to
       no endpoint missing); the scan enable buffered, and the middle channel kept
       free of cells under a soft blockage (global route overflow 39,982 to 6,513)
   * - Tile clock tree: clock gates at the pins and the scan order
       (``tile_clock_tree.rst``)
     - 1a30406
     - the tile's boundary registers load every cycle; scan chains restitched by clock
       net after the tree
   * - Top clock trunk: first build (``top_clock_trunk.rst``)
     - 5ee13d0
     - the trunk reaches the tiles at about 477 ps and the registers at about 745 ps,
       over the 595 ps budget
   * - Tile routing (``tile_routing.rst``)
     - 4d227d3, 8648cfd and d13a78a
     - hold repair moved out of the global-route stage; fill needs the fill cells of
       every Vt; per-layer route adjustments; the routed tile meets timing at
       sign-off and misses IR drop, for which the grid takes M5 straps every 2.7 um
       and M6 straps every 5.4 um (0.19% in a trial on the routed tile)
   * - Tile clock tree: SLVT buffers and a tree for the input registers
       (``tile_input_clock.rst``)
     - 8648cfd
     - SLVT clock buffers and gates; the registers that capture inputs on a tree of
       their own, clocked just ahead of the mean
   * - Top clock tree: second build (``top_clock_tree_second.rst``)
     - 2133593
     - SLVT trunk and input registers' tree on the top; insertion still about 750 ps
       in the placement estimate; ``res_ready``'s clock gates need the same treatment
   * - Top clock tree: taps by region and gated branches
       (``top_clock_tree_third.rst``)
     - 0cdc8e0 and later
     - the top's registers on five taps of the trunk, each balanced to the tiles'
       registers; buffers ahead of early clock gates; a requantizer's own clock
       gates; the input registers' lead at 75 ps
   * - Top clock tree: gates on taps of their own, and the west band's source
       (``top_clock_tree_fourth.rst``)
     - c9273df and later
     - each region's clock gates on a tap of their own; north, south and west bands
       split; the input registers' leaves cut in two directions; the west band fed
       from the trunk's centre (late by up to 67 ps) rather than its root (60 ps of
       derate on paths into the array); the ports' control registers off the input
       tree (-104.4 to -20.0 ps after repair); global route of the tree overflowed
       at the middle channel
   * - Top global route: nets across tiles, and the job registers
       (``top_global_route.rst``)
     - 0fbd39f, b6cf8c2
     - the route stage moves the repeaters of nets that would cross a tile sideways
       or from bottom to top into the channels; the eighteenth placement holds the
       job's scale and shift registers in the north band; probe overflow 6,376 to 1,
       one cell under an M7 strap; M5 without a reserve and no pin access ahead of
       global route (whose access points put the bottom row's tile pins in a gcell
       row inside the tile): the stage's global route ends with no overflow,
       +3.1 ps setup and -17.6 ps hold after repair
   * - Top detailed route: first run (``top_detail_route.rst``)
     - b6cf8c2
     - stopped unfinished after 4 h 25 min: 18,947 violations after the 0th
       iteration, 64 after the 7th (M4 and M5 rect-only, spacing), 57 after the
       8th to 10th, 35 minutes for each stubborn-tiles iteration; the stage now
       bounds its iterations
   * - Top detailed route: second run (``top_detail_route.rst``)
     - 6e9904f
     - the trunk's rule at the layer's width on M4 and M5: no rect-only violation,
       1 violation left after the 8th iteration in 3 h 36 min; routed and extracted,
       -43.2 ps setup and -27.1 ps hold before the ECO; tiles' clock pins at 432 to
       448 ps
   * - ECO on the routed top (``top_detail_route.rst``)
     - c3bc4ce, 05eedca
     - setup repair falls back to sizing on RSZ-0074 (+10.1 ps after it); upsized
       cells are left free around the legalizer; the ECO's routing stopped late in its
       0th iteration on a pin without an access point (DRT-1231), and wrote no
       database
   * - Top sign-off: first full run (``top_signoff.rst``)
     - c8db096 to this record's last commit
     - sign-off before the ECO mended the configuration (crossing registers by
       their netlist names, the register port's unused bits, the tiles' scan
       inputs held in the comparison) and found the top built on the tile's
       earlier supply pins, which a new stage lays anew; the ECO's fourth attempt
       routed to 0 violations in 2 h 34 min (+9.6 ps setup, +0.1 ps hold in the
       stage's report); the stream drew the tile's kit cells twice and its vias
       as the top's, which a block copy now mends
   * - Top ECO: grid mends, slew, shift-mode hold and clock leaves
       (``top_eco_second.rst``)
     - e871e22 to this record's last commit
     - the routed grid mended in place (V6 arrays at 78 nm, stacks on the halo-edge
       rails); slew repaired with the scan nets free of case analysis; the top's
       port skew passes with its capture registers listed as clocked apart; a Vt
       stage mends the last setup and hold misses; the extraction counts via
       resistance as sign-off does; sign-off's DRC has no marker outside the stock rules, and sign-off ends FAIL on ir, slack, clocks and electrical
   * - Top: the trunk in the middle channel, and the grid at the SRAM
       columns (``top_trunk_grid.rst``)
     - cc77e83 to 57e101b
     - the tiles' clock pins on the middle channel's side; the trunk on M6 and
       M7 in stages of at most 160 um reaches all eight at 322 to 324 ps and
       every top register by 568 ps (trial at global route, against 432 to 448
       ps and 668.8 ps routed before); M8 every 6.25 um and M9 every 12.5 um
       (SRAM-only grid trial 3.11% to 0.50% of VDD drop)
   * - Tile rebuild at 54%, with its clock pin on the middle channel's side
       (``tile_rebuild.rst``)
     - cc77e83 to this record's last commit
     - the tile at 125.28 um routes to 0 violations in 1 h 16 min at 10
       threads; its ECO, judged one corner a session, aims its hold repairs by
       the difference from its two-corner session; the ECO's routing stopped
       on pins without access points until the scan-enable nets were routed
       again
   * - Tile: the input registers' tree scaled with the corner, and the ECO's
       hold repair (``tile_input_tree.rst``)
     - 3c7c023 to this record's last commit
     - the input registers' tree takes a repeater every 25 um, so its lead holds
       at FF; the ECO's functional hold repair keeps setup; an ECO routing
       attempt after a stop on a pin without access point routes every signal
       net again from its guides
   * - Top: the taps' wires in the channels, fifteen regions, and balance at
       global route (``top_taps.rst``)
     - 8acd95a
     - tap wires along the channels; the bands cut in four; the taps balanced
       again with global-route parasitics; the top's registers by 592 ps, the
       spread over both levels still 135 ps; the large clock gates on buffers
       of their own (sixth run, commit eede163)
   * - Top rebuild on the corrected tile views: ECO, Vt stage and final layout
       (``top_rebuild.rst``)
     - c1bd210
     - flat timing agrees with the views (setup +17.4 ps at SS); hold -25.6 ps at
       FF, skew over both levels 156.1 ps and insertion 607.5 ps stay open; 15
       routing violations left at power rails
   * - Tile views: the final views without wire parasitics (``tile_views.rst``)
     - cd62c42
     - the final views read the final SPEF; the tile's registers lie 176.1 ps
       behind its pin at SS, not 125.4 ps
   * - Top rebuild on the short-reset mends (``top_short_resets.rst``)
     - 62be908 to 26127d3
     - the mended RTL synthesized and placed with no endpoint missing, after the
       ``hresetn`` path into the compute side's synchronizer got its own bound; the
       tile rebuilt from an empty build repeats its signed-off ECO; two-cut V2
       and V3 arrays in the strap stacks free M3 for the router (10 violations to
       none); a mend stage gives a cloned clock gate leaves, repairs hold after
       them and gives the trunk rule a legal M7 width; sign-off passes 27
       checks and fails one pin's slew, with five clock pins open
   * - Top: the reset rounds ECO (``top_reset_rounds.rst``)
     - 13c3d9a to 0927f3a
     - the compute side waits for round trips of a reset toggle instead of
       an acknowledge that a clear under both resets could split; the ECO on the
       frozen top's database mends its slew and clock slew; a hold stage takes
       flat hold at FF from -1.1 to +4.8 ps; the first short is gone, and
       sign-off fails on one short at a hold buffer's output that the reroute
       stage left; three rounds let a withdrawn START run after three resets,
       and a search of every state of the handshake sets six, which is not
       laid out yet

Figures of the level runs
-------------------------

Slack is at the slow corner for setup and the fast corner for hold, from the
flow's own reports unless the row names sign-off. Utilization is the own
check's, by the plan's definition. A dash is a figure that the run did not give.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS / TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - utilization
   * - tile, commit d13a78a, sign-off
     - GDS, SIGNOFF PASS
     - +0.25 / 0
     - +3.1
     - 0
     - 0
     - 48.7%
   * - top, eighteenth placement
     - placement (ideal clocks)
     - 0.0 / 0
     - -
     - -
     - -
     - -
   * - top, tree of the eighteenth placement
     - clock tree, hold repaired
     - -39.0 / -219.7
     - -
     - -
     - -
     - -
   * - top, commit b6cf8c2
     - global route, repaired
     - +3.1 / -
     - -17.6
     - 0
     - -
     - 53.4%
   * - top, commit b6cf8c2, first detailed route
     - stopped in the 11th iteration
     - -
     - -
     - 0
     - 57 after the 10th
     - -
   * - top, commit 6e9904f, second detailed route
     - detailed route, fill
     - -43.2 / -252.6 (extracted)
     - -27.1 (extracted)
     - 0
     - 1
     - 53.4%
   * - top, commit 87ca7b3, ECO
     - ECO route, fill
     - +9.6 / - (extracted)
     - +0.1 (extracted)
     - -
     - 0
     - 53.4%
   * - top, commit cdd1e43, sign-off
     - GDS, SIGNOFF FAIL
     - +9.6 / 0 (functional)
     - -49.3 (shift mode; functional passes)
     - -
     - 88,893 (sign-off's DRC; router's check 0)
     - 53.4%
   * - top, commit e871e22, second ECO
     - ECO route, fill
     - -8.0 / - (extracted)
     - -2.2 (extracted)
     - -
     - 0
     - -
   * - top, commit d2c0241, Vt stage and sign-off
     - GDS, SIGNOFF FAIL
     - +6.8 / - (stage); sign-off setup passes
     - +2.4 (stage); sign-off -0.9 (FF), -49.1 (shift mode)
     - -
     - 0 judged (594,320 in the stock rules)
     - 53.4%
