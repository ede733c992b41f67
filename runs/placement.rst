Placement of both levels
========================

We placed both levels at full size from the ORFS synthesis of the RTL, with the
project's floorplan, power-grid and placement stages (``make sca_tile-place``, then
``make sca_top-place TILE_VIEWS=build/sca_tile/views_place`` on the placed tile's
views). Slack is at the slow corner with scan flops, clock gates, 5% derates and 28 ps
of uncertainty, with ideal clocks and wires estimated from placement. The target was
a worst slack no worse than about -47 ps, 5% of the period, at each level.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - flip-flops
     - clock gates
     - planned (locked ``cells``)
   * - ``sca_tile``
     - 49,669
     - 9,703
     - 379
     - 52,000
   * - ``sca_top`` (the tiles and macros as 16 instances)
     - 42,263
     - 6,438
     - 75
     - 30,000

The flow's synthesis counts more cells than the trial synthesis (41,786 for the tile
in "Trial synthesis of the tile"), because it maps without ABC's area script and keeps
the clock gates' groups apart. ``LANES`` stays at 16, for the reasons in that record.
The whole design is then about 440,000 cells at synthesis (eight tiles and the top),
against the requirements' estimate of 223,000. The top is 41% over its planned size,
most of it in the eight requantizers (22,451 cells in the drain with them).

Tile
----

The tile's die is 131.76 um square. Placed, its cells take 7,730 um2, 46% of the
core, before the tree, hold buffers and repair. All 9,703 flops are in four chains
of 2,425 or 2,426, and the floorplan check passed (``scripts/check_floorplan.tcl``).

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - ``record_write_valid[22]`` to ``scan_out[2]`` (a chain's end, functional mode)
     - -25.8
   * - worst register to register (``g_lane[12].u_lane.last`` to a lane queue count)
     - +44.4

The scan output path is checked in functional mode with the tile boundary's quarter
period, although the chains are only read in shift. The chains are stitched again
after the tree, which moves their ends.

Top
---

The top's die is 763.3 um by 381.8 um. Placed, its own cells take 7,781 um2 and the
tiles and macros 145,908 um2, 53% of the core. Chains 32 to 34 hold 2,003 flops each
and chain 35, in the ``hclk`` domain, 429.

We placed the top four times. Each time the worst paths crossed the die in one
cycle, so the fixes went into the RTL and the flow rather than into placement
settings:

.. list-table::
   :header-rows: 1

   * - run
     - worst slack (ps)
     - worst path
     - fix
   * - first placement, RTL of commit 1a30406
     - -233.0
     - ``job_weight_bank`` through the weight-bank read mux to the weight loader's
       load register
     - a register on the read data in the weight loader (commit 89e2507)
   * - second placement, commit 89e2507
     - -429.7
     - the same select, now to that register, which the placer put beside the loader
     - the bank of each read travels with it and selects the data beside the banks
       (commit 9616a14)
   * - third placement, commit 9616a14
     - -228.8
     - the synchronized reset to ``wgt_ready`` and ``res_valid``, then ``job_shift`` into
       the requantizers
     - local copies of the job's static settings; the reset synchronizer moved to the
       middle channels
   * - fourth placement, commit 5ee13d0
     - -255.2
     - the synchronized reset to ``wgt_ready`` (-255.2) and ``res_valid`` (-176.1); then
       ``read_bank`` to the loader's read register (-109.3) and a requantizer's first
       stage (-64.5)
     - a third reset stage with the port registers on the second; a register after
       the weight banks' select; the requantizer in three stages (commit cb5c18d)
   * - fifth placement, commit cb5c18d
     - -272.1
     - the single third-stage reset flop to every unit, through the test bypass gate,
       which the placer left near ``rst_n`` (-272.1); a requantizer's last stage, from
       its shift copy through wires at both ends (-209.4); its sum, mapped as a ripple
       (-107.6); ``job_weight_bank`` to ``wgt_ready`` (-83.9); ``pop_return`` into the
       dispatcher's credits (-83.4)
     - a third-stage reset copy for each unit; the synchronizer held in the middle
       during placement; settings copied through two registers; a parallel-prefix
       sum; a register for the result pairs at the result macros; copies of the job
       state at the weight port (commit dc87590)
   * - sixth placement, commit dc87590
     - -246.1
     - a requantizer's last stage: its result flops sat at the result macros, 300 um
       from the logic that loads them
     - result flops moved back to their logic after placement (commit 8b55b3b)
   * - seventh placement, commit 8b55b3b
     - -518.3
     - the same stage: the move left the stage's last gates behind, stretched
       toward the east edge
     - each requantizer's registers held beside its tile's drain port during
       placement
   * - eighth placement, requantizers held
     - -162.5
     - ``job_channels`` into clock gates of the feed (-162.5); ``pop_return`` into the
       push record (-111.8); ``wgt_ready`` to its pin (-95.2); the weight bank select
       into its register (-92.6); ``act_ready`` (-71.1)
     - copies of the job's counts in the compaction and the weight loader; the port
       ready and valid registers, the weight read-data registers and ``pop_return``
       held where they belong during placement (commit 2133593)
   * - ninth placement, commit 2133593
     - -104.2
     - requantizer 0's ReLU copy into requantizer 7's last stage: synthesis had merged
       the eight copies into one flop (-104.2); ``act_ready`` (-73.2); a lane's credit
       into the compaction (-59.6)
     - the keep attribute on the copies; the ports' beat control registers held
       beside their ready registers (commit b9b3d2f)
   * - tenth placement, commit b9b3d2f
     - -89.8
     - the activation buffer's read select, one flop with 98 loads through two
       buffers, into the compaction's entry count (-89.8); a requantizer's result
       into its pair register at the result macros (-46.8)
     - the select's last stage as four kept copies, one for each 16 bits of the
       mux; the requantizers' result registers held a quarter of the way toward the
       result macros; setup repair in the placement stage; ideal clocks with the
       tiles' register latency taken off their clock pins
   * - eleventh placement, commit 0cdc8e0
     - -7.4
     - a weight bank's select into the loader's read-data register (-7.4); two
       endpoints miss in all, -7.7 ps together
     - within the target; the tree then showed clock gates whose registers span the
       die (run record "Top clock tree: taps by region and gated branches"), and
       the drain gives each requantizer its own tags
   * - twelfth placement
     - -259.0
     - a chain of 40 buffers from the repair on a scan input (``beat_phase``'s SI),
       stacked beside the port registers held at their pin and spread over 69 um by
       legalization
     - a second round of setup repair after legalization
   * - thirteenth placement
     - 0.0
     - none
     - the job's setting registers held together, for their clock gate
   * - fourteenth placement
     - 0.0
     - none
     - 

From the fifth placement on, most misses were wires that the placer stretched across
the die inside one cycle, not logic. Three kinds of fix served. The RTL gave each far
consumer its own copy of a static setting or of the reset, through two registers
where the copy may sit anywhere between (the requantizers' settings, the job's counts
in the compaction and the loader, the third reset stage), with the keep attribute
where synthesis would merge the copies. A register was added where a value must
cross the die anyway (the weight banks' select, the result pairs). And placement
holds the registers that belong at a fixed place while the rest is placed: the reset
synchronizer in the middle, each requantizer beside its tile's drain port, the port
ready and valid registers at their pins, the weight read-data registers beside the
banks and ``pop_return`` at the dispatcher's credits. A register moved after
placement instead left its logic behind (seventh placement). The picture of the
tenth placement is ``sca_top_place.png``: the requantizers sit in the bands beside
the tiles' west ends, and the die outside the tiles is nearly empty.

The tenth placement ended at -89.8 ps against the target of about -47 ps, with a total
of -922 ps over all endpoints, against -50,567 ps on the fifth.

Eleventh placement
------------------

Two things had been wrong in how the placement was judged, besides the misses. The
tiles' views count their output arcs from the tile's clock pin and include the
latency to the tile's registers (101 ps in the placed tile's views, 125.8 ps in the
routed tile's). With ideal clocks the top's registers are at 0 ps, while the tree
later brings the tiles' registers level with them, so the tile's pin is early by that
latency. Without it every path out of a tile read that much too late and every path
into one that much too early: with the routed tile's views, the tenth placement's
worst path became a tile's pop into ``pop_return`` at -182.3 ps. The placement stage
now sets the negative of the latency (from the views' ``sca_tile_clock_ss.txt``) on the
eight tiles' clock pins; with it, the same placement read -89.8 ps again, and the
pop at -56.5 ps. And the stage repaired only design rules, so a weak gate on a long
wire (an AND3x1 driving 14 fF on that pop, 164 ps) stood until after the tree. The
stage now runs setup repair at the slow corner before detailed placement.

The RTL change: the activation buffer's read select has its last stage in four
copies, one for each 16 bits of the four-way mux over the macros' outputs, with the
keep attribute on the copies' process (on the signal alone, synthesis merged them
into one, as the first run of this placement showed). The placement change: each
requantizer's result register is held a quarter of the way from its tile's drain
band toward the result macros, so that the crossing register at the macros gets
three quarters of the wire (tile 0's took 830 ps across the die).

The eleventh placement (the routed tile's views of commit d4f026d, 4 threads) ends at
-7.4 ps with two endpoints missing (-7.7 ps together), against about -47 ps. The
top's cells were 43,102 at synthesis (7,705 flops, 77 clock gates), and the placed
design 53% of the core.

Twelfth to fourteenth placements
--------------------------------

These follow the top's third tree (run record "Top clock tree: taps by region and
gated branches"), which found clock gates whose registers spanned the die. The drain
now gives each requantizer its own copy of the tags that load its input register and
its three stages (RTL), so each requantizer has clock gates of its own; the twelfth
placement has that RTL. Its worst path (-259.0 ps) was a chain of 40 buffers that
the placement stage's repair had put on a scan input between two port registers held
at their pin; legalization spread the chain over 69 um. The stage now repairs setup a
second time after legalization and legalizes again: the thirteenth placement ends
with no endpoint missing. The fourteenth also holds the job's 191 setting registers
(one clock gate's) together at their mean from the first placement, since the placer
had spread them over 634 um toward their far users, who read them through copies of
their own. It ends with no endpoint missing, at the slow corner with ideal clocks and
placement wires. The top has 43,197 cells at synthesis (7,733 flops, 105 clock
gates), and the placed design is 53% of the core. The picture
``sca_top_place.png`` is the fourteenth placement.

Fifteenth to seventeenth placements
-----------------------------------

Three changes to the placement stage (``flow/sca_top/place.tcl``), each from a
finding of the tree or of a global route (run record "Top clock tree: gates on taps
of their own, and the west band's source"):

* The scan enable and test mode are freed from their case analysis while the design
  is repaired, as the tile's flow does: held constant, the scan enable had stayed one
  net of 7,848 pins, which the global router reported as such.
* The result buffer's ``patch_sent`` register, which takes ``res_ready`` and feeds the
  job control, is held at the result port's valid register: the placer had drawn it
  300 um toward the job control, and ``res_ready`` missed its budget by 53.4 ps after
  the tree.
* A soft placement blockage covers the channel between the two rows of tiles, and the
  global placement is routability-driven. With the channel open, the dispatcher's and
  the compaction's registers sat in it, and global route overflowed at its west
  mouth (39,982 in all, on the fifteenth placement's tree).

.. list-table::
   :header-rows: 1

   * - placement
     - changes
     - worst setup (ps)
     - total negative (ps)
     - global route, 3 congestion iterations
   * - fifteenth
     - scan enable repaired, ``patch_sent`` held
     - -48.6 (a requantizer's sum, ``level_4_reg`` to ``total``)
     - -77.0
     - total overflow 39,982 after the tree
   * - sixteenth
     - every channel under a soft blockage, routability-driven
     - -519.9 (a reset copy into the drain's tags)
     - -22,709.0
     - not run
   * - seventeenth
     - the middle channel only under a soft blockage, routability-driven
     - 0.0
     - 0.0
     - total overflow 6,513 before the tree

On the sixteenth, with the channels between the columns blocked as well, nets that
cross the array between the two bands had no place for a repeater, and a copy of the
reset took about 1.2 ns of wire. The seventeenth keeps those channels open and ends
with no endpoint missing; its placement took 45 minutes on 4 threads (about 20 without
the routability mode). Its global route before the tree (``global_route
-congestion_iterations 3 -allow_congestion``, 40 s) overflows almost only (6,356 of
6,511 in the congestion report) on edges without capacity: 28 nets whose repeaters,
from the repair's buffering every 100 um along a straight line, sit in the channels
between the columns and at the array's edges on either side of a tile, so that the
straight route crosses the tile, where only M7 is free. The router has to take them
round; the stage's own global route, with 50 congestion iterations and repair, had
not finished on this placement's tree when this record was written. The dispatcher's and the compaction's registers now sit in the
channels between the columns (448 clock sinks inside the array's outline).

Eighteenth placement
--------------------

The job's scale and shift registers (168) are held in the north band above the
array's middle, beside the register port, and the other 23 setting registers where
the seventeenth held all 191. Held in the middle channel, they and the
configuration registers beside them had left global route 34 tracks short where
that channel meets the column channel. The placement meets with ideal clocks
(0.0 ps); with all 191 in the north band, a trial missed by 176.9 ps at
``act_ready``. Run record "Top global route: nets across tiles, and the job
registers".

What was not checked
--------------------

Placement slack uses estimated wires and ideal clocks. The clock tree, the top's
designed trunk and routing are judged in their own records.
