Top: the trunk in the middle channel, and the grid at the SRAM columns
=====================================================================

Both changes were tried on the top's placement before anything was routed.
The trunk was tried on two placements: a first one with the RTL of commit
cc77e83, and the placement of commit 2c5a963 (the RTL with the
Icarus-friendly selects), each on the tile's views from its tree stage
(``views_cts``), in a scratch build folder (``TOP_BUILD``). Clock arrivals
were read at SS after a global route of the tree stage's database with the
route stage's layer setting for the trunk (M6 and M7 for the nets with the
trunk's rule), with global-route parasitics.

Trunk
-----

The first builds ran the trunk on M4 and M5 (their guides), through ten
buffers to the tiles' pins on the bands' side, and the routed top had the
pins at 432 to 448 ps and registers up to 668.8 ps. The specification's
clocking section derives the new trunk: the tiles' clock pins face the middle
channel, the trunk reaches them through seven SLVT ``BUFx16f`` over about
745 um in stages of at most 160 um, and its nets route on M6 and M7 only.

Three faults showed on the way and were mended before the second trial:

* The four leaves to the tiles' pins overflowed on M6 and M7 alone, since a
  pin is on M5 at the tile's edge, where the tile leaves M6 no capacity::

      [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_tile_0_out

  Nets that reach a tile now route with the tree's layers.
* The trunk's centre drove the two branches, the taps' ten repeated wires
  and the input registers' tree, and took 110 to 120 ps to the two splits
  135 um away (placement wires). The taps and the input tree now hang on a
  buffer of their own beside the centre.
* The input registers' tree stopped with ``EST-0104`` (inconsistent
  parasitics) where it removed emptied leaf buffers through the resizer after
  buffers had been added since the last estimate; it now estimates first.

.. list-table::
   :header-rows: 1

   * - SS, ps
     - first trial, placement wires (M5)
     - first trial, global route
     - second trial, global route
   * - trunk root / corner / centre
     - 71 / 231 / 303
     - 68 / 179 / 225
     - 68 / 179 / 230
   * - west and east splits
     - 413, 424
     - 309, 327
     - 280, 279
   * - tiles' clock pins
     - 462.4 to 473.4
     - 351.7 to 369.8
     - 322.1 to 324.1
   * - top registers, least / mean / most
     - 577.9 / 655.2 / 699.5
     - 470.5 / 534.9 / 596.7
     - 461.0 / 509.4 / 567.7

On the second trial the eight pins lie within 2 ps of each other at about
323 ps, the tiles' registers come about 177 ps later (the tile's slow view),
and every top register is clocked by 568 ps. The spread from the earliest
top register (the input registers, led by design) to the latest is 107 ps.
The taps were balanced in the tree stage with placement wires on M5, which
read the trunk about 100 ps slower than the global route; balancing them on
the trunk's own layers is left for the rebuild.

Not judged here: the routed figures, the flat insertion and skew with the
final views, and timing. The tree stage on the second placement read -57.9 ps
of setup and +7.8 ps of hold with placement wires, and the route stage -32.4
ps and -14.6 ps; the second placement had one endpoint at -91.7 ps, the
``act_ready`` register at its west-edge pin reached from ``job_begin`` over
wires of 145 and 182 ps.

Grid
----

Sign-off read 6.28% of VDD drop (2.5% allowed) at
``u_act_ingest.g_macro[1]`` on the second ECO's hand-off. The grid of the
floorplan of commit cc77e83 was probed: the VDD M9 straps lay at 35.3 um and
every 50 um on, the VSS ones at 10.3 um, so the nearest VDD strap on M9 was
26 um east of the west SRAM column (and 28 to 45 um west of the east one),
and each SRAM's current crossed to it on 1.6 um M8 straps 25 um apart. One
VDD M7 strap crossed the west macros against two of VSS.

``scripts/grid_trial_top.tcl`` solves the drop of a grid stage's database
with every M9 strap as a source, as sign-off feeds the top, and power only in
the eight SRAMs (4 and 7 mW); the tiles drew none. The grids below were built
by the grid stage with the strap pitches changed:

.. list-table::
   :header-rows: 1

   * - M8 pitch
     - M9 pitch
     - worst VDD drop
   * - 25 um
     - 50 um (old)
     - 21.8 mV, 3.11%, at ``u_act_ingest.g_macro[1]`` (9.44, 159.3)
   * - 25 um
     - 25 um
     - 14.0 mV, 2.00%
   * - 12.5 um
     - 25 um
     - 7.96 mV, 1.14%
   * - 12.5 um
     - 12.5 um
     - 5.68 mV, 0.81%
   * - 6.25 um
     - 12.5 um
     - 3.52 mV, 0.50%

M8 and M9 carry no signals, so the grid takes the last row. The trial reads
the old grid's worst point where sign-off read it, at about half of
sign-off's figure, whose cells and tiles also draw power. Sign-off has not
judged the new grid. The bump file keeps one bump on every fourth M9 strap of
a rail, 50 um apart.

The ECO's grid mends on the rebuilt grid
----------------------------------------

The ECO's grid step (``eco_grid.tcl``) mended two faults of the old grid on the
routed database: V6 arrays at a 66 nm pitch and rails at the tiles' halo edge
without via stacks. Run alone on the rebuilt top's tree-stage database (grid
of the placement of commit 2c5a963, laid by ``pdn.tcl``), it finds neither::

    eco grid: 0 V6 arrays laid again at a 78 nm pitch
    eco grid: 0 via stacks laid on the rails at the edge of the tiles' halo
    eco grid: 0 signal nets meet the new stacks and are routed again

The step is removed from the ECO in the commit that adds this section, since
the grid comes right from ``pdn.tcl``. Sign-off has not yet judged the rebuilt
grid.
