Top sign-off: first full run
============================

Sign-off on the routed top before the ECO
-----------------------------------------

While the ECO ran, the hand-off stage (``flow/common/final.tcl`` and
``flow/common/stream.sh``) was run in a second checkout of commit b73038f on the
detail-routed database of commit 6e9904f (run record "Top detailed route",
section "Second run"), without the ECO, and ``signoff run signoff/sca_top.toml``
was started on it there. Memory did not allow a full run beside the ECO's router
(27 GB), so it ran as a full run stopped after its crossings check, then in
parts (``--only``, 2 or 4 jobs). These runs judged the configuration and the
layout ahead of the ECO; their figures are of the database before the ECO.

The configuration failed three checks, mended in commit c8db096:

* ``crossings``: 212 crossings unlisted. Synthesis names a register that drives a
  module's output port after the parent's net (``start_request$_DFFE_PP_``,
  ``config_channels[0]$_DFF_P_``), so the entries that named
  ``u_ahb_regs.start_request`` and the like matched nothing. The shift-mode entry
  for ``rst_n`` matched nothing either, since sign-off searches shift mode for no
  crossing. Run again with the registers' netlist names: 6 of 6 items pass.
* ``structure``: ``ahb_rdata[31:21]`` constant and ``ahb_wdata[31:21]`` and
  ``ahb_trans[0]`` unread, as the interface's register map and transfers say;
  listed under ``[[allow]]`` with that reason: 7 of 7.
* ``equiv``: 32 macro inputs differ, the tiles' ``scan_in[3:0]``, tied low in the
  RTL and driven by the top's chains in the layout. A tile reads them only with
  its scan enable high, which the comparison holds low, so the
  ``[[inserted]]`` entry holds them low too (a port pattern for them is refused:
  it names no port): 6 of 6.

The layout failed these, which the ECO does not address unless said:

.. code-block:: text

   FAIL  macros       14 of 15 items passed
           fail lef/sca_tile: 2 differences from the LEF that the layout was made with: pin VSS, pin VDD
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 44 pins over; worst u_drain.g_requant[2].u_requant.settings_stage[3]$_DFF_P_/SI
                2.18 ns (at most 0.32), u_ahb_regs.u_sync_engine.stage_first[2]$_DFF_P_/SI 1.467 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed
           fail setup/func/SS: -0.043206 ns (at least 0), g_tile[4].u_tile/pop[0] to u_feed.pop_return[0]$_DFF_P_/D;
                15 of 18706 endpoints miss, by 0.2526 ns in all
           fail hold/func/FF: -0.027105 ns (at least 0), u_result_buffer.reserved[8]$_DFF_P_/QN to
                u_feed.u_weight_loader.read_data[90]$_DFF_P_/SI; 211 of 18508 endpoints miss, by 1.103 ns in all
           fail hold/shift/TT: -0.048795 ns (at least 0), scan_in[32] to u_drain.g_requant[4].u_requant.advance[0]$_DFF_P_/SI;
                13 of 18542 endpoints miss, by 0.09658 ns in all
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 18.805 % (at most 2.5), 132 mV at clk_top_north_east_wire_2 (454.14, 330.21)
           fail drop/VSS: 15.097 % (at most 2.5), 106 mV at clk_top_south_east_wire_2 (454.086, 52.38)
   FAIL  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk: 0.098188 ns (at most 0.0469), u_act_ingest.beat_data[73]$_DFF_P_/CLK at 0.4541,
                mean 0.5523; 128 of 403 port registers over
           fail slew/func/TT: 141.23 ps (at most 60), g_tile[4].tile_wload[44]$_DFF_P_/CLK; 39 of 7733 pins over

Passed there: lock, design, size, grid, placement, power, parasitics, corners,
constrained, exceptions (3 of 3: the false path on the scan outputs matches paths
once the chains are stitched) and sdc. ``levels`` failed in the second checkout
only, which lacks the tile's own sign-off run; ``goals`` needs the bench's figure
and was not in that part.

* ``electrical``: besides the two scan-in nets, one net with eleven sinks
  (``_73330_`` to ``_73340_``, 1.1 ns) and the scan-enable tree's leaves (0.33 to
  0.48 ns) break the 320 ps limit. The ECO repairs timing only; it runs no
  ``repair_design``.
* ``slack`` in shift mode: the flow repairs hold with the functional constraints
  alone, where the scan inputs have half the period outside; sign-off's shift
  mode gives them an input delay of 0 to 5 ns.
* ``ir``: the drop lies in a strip one or two rows high along the north edge of
  the upper tile row (y 320 to 340 um, x 75 to 650 um: up to 131 mV there, under
  10 mV almost everywhere else), and VSS's in the row just below the lower tiles'
  south edge (y 52.38 um). A probe of the database found the rails on the edges
  of the tiles' grid halo (2.16 um: 328.05 + 2.16 = 330.21, 54.54 - 2.16 =
  52.38) without via stacks to M7 along the tiles' span: 1,282 stacks on the VDD
  rails of y 330 to 340 um, against 1,330 in y 40 to 50 um; in x 440 to 470 um
  the first stack stands on the rail at y 330.75.
  Those rails, which the first and last rows' cells share, are fed only from
  their far ends. The grid needs its stacks there (a smaller halo, or
  connections of its own); that means the grid and what follows built again.
* ``clocks``: 128 of the 403 port registers are clocked more than 46.9 ps from
  their mean, and 39 clock pins in tile 4's weight-load registers see over 60 ps
  of slew.

The tile's supply pins
----------------------

``macros:lef/sca_tile`` compares the tile's LEF that the top's database holds with
the tile's final LEF. They differ in the supply pins: the database's tile has M6
straps every 10.8 um (12 a rail), the final tile every 5.4 um (24 a rail) at other
places. The top's floorplan and grid were built by hand (at 17:32 and 17:43 on
2026-12-20) on the views of the tile's earlier layout, which the tile's rebuild
with its new grid (commit d13a78a) replaced at 19:18 that day; every later stage of the top read its database,
which keeps the tile's LEF as first read. The make targets order the tile's views
before the top's floorplan, so a build by ``make`` reads the final LEF. The top's
V6 cuts onto the tiles therefore stand on the earlier straps, where the final tile
has none.

Rather than build the top again from its floorplan, the new stage
``flow/sca_top/tile_supply.tcl`` takes the ECO's database through DEF (the
database's copy of a pin can't be reshaped), reads it back with the tile's final
LEF, removes the V6 cuts over each tile and lays the grid's own V6 cut (4 by 7 cuts,
0.544 by 0.288 um) wherever one of the top's M7 straps crosses a final M6 strap of
its rail. On the database before the ECO it removed 2,328 cuts and laid 4,560;
on tiles 1 and 5 the 24 cuts that pdngen had trimmed where an M7 strap reaches
past a strap's end are not laid again. ``final.tcl`` now reads the stage's
database for the top.

The ECO's fourth attempt
------------------------

The ECO stage (commit 87ca7b3, ``flow/common/eco.sh sca_top 8``) ran on the
second detailed route's database. The repair script read the routed top at
-43.2 ps setup and -27.1 ps hold (extracted), inserted 111 hold buffers at 407
endpoints, met RSZ-0074 again in setup repair and repaired the 19 endpoints left
by sizing and Vt (7 upsized, 24 Vt swaps). It changed 494 cells (new, moved or
resized; the rebuffering before the error counts too), kept the wires of 37
Vt-swapped cells and destroyed those of 957 nets, and wrote its edited database.
The routing script then destroyed the wires of ``net22426`` as well, the scan
enable whose pin had stopped the third attempt, and routed in one attempt, with
no pin left without an access point:

.. list-table::
   :header-rows: 1

   * - step
     - violations after it
     - time
   * - pin access, track assignment
     -
     - 6 min 29 s, 57 s
   * - 0th iteration
     - 1,749
     - 59 min
   * - 1st
     - 547
     - 57 min
   * - 2nd
     - 534
     - 17 min
   * - 3rd
     - 12
     - 18 min
   * - 4th, 5th (guides tiles)
     - 2, 2
     - 1 min
   * - 6th (stubborn tiles)
     - 0
     - 2 min

2 h 34 min in all at 8 threads (peak 27.8 GB); antenna check clean; fill placed.
After the 2nd iteration, 480 of the 534 violations were spacing on M1 and M2
(389 on M2), 357 of them with a supply rail, mostly against clock nets that the
ECO had not touched (a
probe of the edited database found their wires, drivers and places unchanged):
the roots below the top's clock gates (``clknet_0_*``) and two of the trunk's
taps, all under the tree's double-spacing rules. Why the router took them up
again was not traced. The stage's own report on the written database, extracted:

.. code-block:: text

   eco after repair: worst setup 9.6 ps, worst hold 0.1 ps
   Design area 154894 um^2 53% utilization.

The tile-supply stage then removed 2,328 V6 cuts and laid 4,560 on the ECO's
database, and the hand-off stage wrote the top's final database, netlists, SPEF
and GDS.

Sign-off, first full run (stopped)
----------------------------------

``signoff run signoff/sca_top.toml --record -j 8`` on that hand-off (commit
cdd198b) was stopped after 31 minutes, once its LVS had failed on the GDS and
its DRC had started on 601 windows (about two minutes each), so that the GDS
could be mended and the run started again. Its results up to then, all but
routing, ir, drc, rtl, levels and goals:

.. code-block:: text

   PASS  structure, bench, crossings, equiv, placement, coverage, grid, parasitics,
         corners, gatesim, power, macros (15 of 15), mutants, constrained,
         exceptions, sdc
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 44 pins over; worst u_drain.g_requant[2].u_requant.settings_stage[3]$_DFF_P_/SI
                2.181 ns (at most 0.32), u_ahb_regs.u_sync_engine.stage_first[2]$_DFF_P_/SI 1.546 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.049291 ns (at least 0), scan_in[32] to
                u_drain.g_requant[4].u_requant.advance[0]$_DFF_P_/SI; 2 of 18542 endpoints miss, by 0.07825 ns in all
   FAIL  lvs          1 of 3 items passed
           fail gds/cells: 1 cells differ between the GDS and the database: sca_tile is not drawn as in its library
           error run: the connections were not traced, since the cells differ
   FAIL  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk: 0.09844 ns (at most 0.0469), u_act_ingest.beat_data[73]$_DFF_P_/CLK at 0.4541,
                mean 0.5526; 128 of 403 port registers over
           fail slew/func/TT: 141.23 ps (at most 60), g_tile[4].tile_wload[44]$_DFF_P_/CLK; 39 of 7733 pins over

After the ECO, setup and hold in functional mode pass at all three corners, and
the tile-supply stage cleared ``macros``. The electrical, shift-hold and clock
misses are those of the database before the ECO.

The LVS miss came from the stream. KLayout's merge (the platform's
``def2stream.py``) adds each file's cells to those already read under the same
name. The tile's GDS holds the kit's cells that it uses, so the top's GDS drew
every shape of them twice: 176 of the 179 cells under the tile differed from the
tile's own GDS. The tile's ``VIA45_1_2_58_58`` also took the shapes of the top's
via of that name, whose M4 enclosure is 0.12 by 0.096 um, against 0.104 by 0.024
um in the tile. ``flow/common/stream.sh`` now merges a block's GDS from a copy in
which the 169 kit cells are emptied and its 10 via cells are renamed
``sca_tile_*`` (commit cdd1e43). A comparison of the two GDS files layer by layer
(shape count and bounding box of each cell) then found all 179 cells under the
tile equal.

Sign-off, second full run
-------------------------

``signoff run signoff/sca_top.toml --record -j 14`` on the hand-off with the
mended stream (commit cdd1e43):

.. code-block:: text

   PASS  lock, design, size, bench, structure, crossings, equiv, coverage, placement,
         parasitics, corners, gatesim, grid, power, macros, constrained, exceptions,
         sdc, mutants, lvs (7 of 7), routing (6 of 6), rtl (6 of 6), levels, goals
   FAIL  electrical   7 of 13 items passed (as in the first run)
   FAIL  slack        33 of 36 items passed (hold in shift mode, as in the first run)
   FAIL  clocks       11 of 16 items passed (as in the first run)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 20.311 % (at most 2.5), 142 mV at clk_top_north_east_wire_2 (454.14, 330.21)
           fail drop/VSS: 15.301 % (at most 2.5), 107 mV at clk_top_south_east_wire_2 (454.086, 52.38)
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width'
                at (382.16, 344.85) in sca_top, (382.51, 344.85) in sca_top; stock blocks have none
           fail rule/V6.S.1-2-3: 88891 of 'Min. spacing between V6 : 45nm' at (387.05, 348.03) in sca_top,
                (387.25, 348.03) in sca_top, (387.18, 348.03) in sca_top and 88888 more; stock blocks have none
                (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
   figures: bench_accumulations_per_cycle=102.16 ... cell_area_um2=8367.2 wire_length_um=1.0656e+06
            power_mw=175.45 period_ns=0.938 setup_slack_ns=0.009567 hold_slack_ns=-0.049291
            throughput_share=0.79812
   SIGNOFF FAIL sca_top (not signed off): 24 passed; failed: ir, drc, slack, clocks, electrical

The run took 1 h 15 min; its DRC checked 601 windows and ended 75 minutes in.
LVS now passes, 7 of 7. The misses in electrical, slack (shift hold), clocks and
ir are those of the first run and of the database before the ECO, with the drop
at 20.3% (VDD) and 15.3% (VSS) on the final database. The DRC's V6 markers lie in
the grid's via arrays: the only V6 arrays that ``flow/sca_top/pdn.tcl`` lays without
a ``-cut_pitch`` are those of the core grid's M2-to-M7 stacks. Where the two M6
width markers come from was not traced. Each miss stands in ``signoff/pending``;
the rows for drc were written after the run, which reads FAIL.

The own checks on the top
-------------------------

``make own-checks`` on the same hand-off (the tile's checks pass as before):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, SS
     - fails: setup -81.6 ps over the whole design, hold passes; the request, grant
       and pop loop (+29.7 ps at least) and the accumulate loop (+52.6 ps at
       least) single-cycle with no exception in all eight tiles
   * - flat timing, FF
     - fails: hold -4.1 ps, setup passes
   * - clock tree, SS
     - fails: skew over both levels 171.4 ps (at most 100), insertion 643.8 ps (at
       most 595); each tile 38.9 ps; the tiles' registers at 597.5 to 636.5 ps, the
       top's 7,304 at 472.4 to 639.9 ps
   * - clock tree, FF
     - fails: skew over both levels 125.3 ps; insertion 463.1 ps passes
   * - utilization
     - fails: 53.4% of 289,864 um2 (at most 53%); SLVT 7.1% passes
   * - scan shift
     - passes: 36 chains traced and shifted through the tiles' chains, the longest
       2,435 flops
   * - four-state reset simulation
     - passes on the final netlist (7 control outputs known from reset on); fails
       on the RTL: Icarus stops in elaboration on a variable index into an unpacked
       array followed by a part-select (``rtl/sca_act_ingest.sv`` line 210, changed in commit
       0cdc8e0, and ``rtl/sca_drain.sv`` line 118, commit 882d1c2), after which
       this check had not run on the RTL

Flat timing reads about 80 ps worse for setup than sign-off, which times the top
on the tile's Liberty views; the run before the flat-timing script printed its
worst path, so the path is not in this record.
