Top global route: nets across tiles, and the job registers
=========================================================

The top's signal layers are M2 to M7. The tiles' views block M1 to M6, so over a
tile only M7 is free, and M7 is vertical: a net can reach the far side of a tile
only along the channels. The runs below are global routes of the top's tree on the
seventeenth placement (run record "Top clock tree: gates on taps of their own, and
the west band's source"), built by hand with the committed scripts at 4 threads
on the routed tile's views. Probes route with 3 congestion iterations and
``-allow_congestion``; the stage itself routes with 50 and stops on any overflow.

Nets across tiles
-----------------

The probe of the committed tree ended with a total overflow of 6,376 (M2 4,546,
M4 1,601, M6 229). Of the 241 nets in the congestion report, 28 carried 227 cells
of overflow each, a whole tile's width: each ran straight over a tile at the
height of its pins. Every one joined two repeaters, one at the array's west or
east edge (x 100.9 or 663.2 um) and one in a channel between the columns
(x 239, 380 or 526 um), at nearly the same height within a row of tiles::

    net22381  wire22419 BUFx12f (100.9, 261.9) -> _44277_ INVx1 (239.1, 261.1)
    net20479  wire20516 BUFx16f (663.2, 263.5) -> wire20517 BUFx6f (526.4, 265.1)
    net14490  wire21518 BUFx12f (242.6, 122.9) -> place14490 BUFx3 (381.1, 131.8)

Design repair had put the repeaters on the straight line between driver and load,
and legalization had moved each off the tile to its nearest edge. Such a net has
no route inside its bounding box, and the global router's maze search did not
leave it. The route stage now looks for every net whose pins all lie within a row
of tiles, on either side of a whole tile, and moves the repeater at one end to the
channel or band nearest it (``flow/sca_top/detours.tcl``); the moved repeater's
two nets then each have an L-shaped route along free channels. On the committed
tree it moved 30 repeaters, found no net left across a tile in its second pass,
and legalization moved no cell more than 1 um.

.. list-table::
   :header-rows: 1

   * - probe
     - total overflow
     - M2
     - M4
     - M6
   * - committed tree
     - 6,376
     - 4,546
     - 1,601
     - 229
   * - repeaters moved off the tiles' rows
     - 34
     - 12
     - 14
     - 8

The job registers
-----------------

The 34 that remained lie in 29 cells of the middle channel between x 355 and
376 um, each over by one or two tracks (capacity 18 to 24, horizontal). That is
where the channel meets the column channel at the array's middle: the job's 191
setting registers are held at their mean from the first placement (351, 193 um),
and the register port's 191 configuration registers were placed beside them in
the column channel (x 350 to 400, y 150 to 300 um). The configuration nets, the
settings' nets and the trunk all run east and west through the 10 um of channel.

The stage's own route (50 congestion iterations, then the router relaxing the
trunk's non-default rule to clear overflow) had not cleared it after 1 h 40 min,
and was stopped. A trial that kept the middle channel's M2 and M3 tracks in a
region adjustment made it worse (total 877), since the adjustment removed
capacity rather than restoring it, and is not in the flow.

The job's scale and shift registers (168 of 191) feed only the requantizers'
settings registers, which copy them in two stages because they hold still through
a job. A placement with all 191 held in the north band above the array's middle
missed by 176.9 ps at ``act_ready``: the activation port's compare logic, which
reads the job's channels and patches, followed them north, 350 um from its port.
The eighteenth placement (the committed ``flow/sca_top/place.tcl``) holds the
channels, patches, ReLU and bank registers (23) where the seventeenth held all
191, and the scale and shift registers in the north band at (382.3, 341.6 um),
beside the register port. The configuration registers followed them north.

.. list-table::
   :header-rows: 1

   * - placement
     - job registers
     - setup, ideal clocks
     - setup after the tree's repair
     - hold buffers
   * - 17th
     - 191 at (351.3, 194.7 um)
     - 0.0 ps
     - -20.0 ps (total -150.2 ps)
     - 4,490
   * - trial
     - 191 at (382.3, 341.6 um)
     - -176.9 ps (``act_ready``)
     - not built
     -
   * - 18th
     - 23 at (351.3, 194.7 um), 168 at (382.3, 341.6 um)
     - 0.0 ps
     - -39.0 ps (total -219.7 ps)
     - 4,958

On the eighteenth placement's tree, at the slow corner with placement wires and
clock wires estimated as M5, the tiles' registers are at 669.0 ps from the ``clk``
port and the taps' registers at 662.5 to 730.7 ps (means; the west band's two taps
730.7 and 691.9 ps). After that tree, the worst setup paths are ``act_ready``
from ``beat_first`` (-39.0 ps), the weight read data from ``read_bank``
(-20.3 ps) and ``res_ready`` into the result buffer's clock gates (-16.2 ps).

Nets over a tile from bottom to top
-----------------------------------

On the eighteenth placement's tree, with the repeaters moved as above, the probe
ended at 459, all on two nets, 229 cells each, in one column over a tile: a
repeater in the middle channel and one in the north band, both within the tile's
width. Over the tile such a net has only M7, and the router ran it up a column
with no capacity left and did not move it. Moving one end to the side of the row
where the net's other pins were made a third net of the same kind (a tile's pin
on its top edge to a repeater moved into the middle channel, 230). The stage now
moves the repeater of such a net sideways, at its height, to the nearest channel
between the columns or beyond the array's edge (29 repeaters in all, of which 5
for nets over a tile). The probe then ended with a total overflow of 1 (one cell,
a clock net and one other), against 6,376 on the committed tree.

.. list-table::
   :header-rows: 1

   * - probe (3 congestion iterations)
     - nets across tiles moved
     - total overflow
   * - 17th placement's tree, as committed
     - none
     - 6,376
   * - 17th, repeaters off the tiles' rows
     - 30
     - 34
   * - 18th, repeaters off the tiles' rows
     - 24
     - 459
   * - 18th, as the stage now does it
     - 24 sideways, 5 over a tile
     - 1

The stage's own global route
----------------------------

The committed route stage then ran on the eighteenth placement's tree (by hand,
``flow/sca_top/route.tcl`` at its 4 threads). Pin access took about 15 minutes, and
the detour moved the same 29 repeaters and left no net across a tile. Global route
ran its 50 congestion iterations without clearing the overflow, then relaxed the
non-default rule of the trunk's branch to tile 4 (``clk_tile_4_out``) and started
another round; it was still routing when this record was committed, and the top
was not detail-routed. A probe with the stage's own timing setup (both corners,
propagated clocks) ends at 1, as the plain probe did, in one cell of the north band
above the channel between tiles 2 and 3::

    srcs: net:_00947_ net:clknet_3_4_0_clk_top_north_east_tap_out
    comment: capacity:1 usage:2 overflow:1
    bbox = (527.2500, 330.0300) - (527.8200, 330.6000)

That column lies under an M7 strap (527.308 to 527.852 um), where the rails' via
stacks leave little vertical room, and both nets have pins in it: a clock buffer of
the north-east tap (527.7, 330.5 um) and an inverter on a weight loader's scan path
(527.5, 331.0 um). A probe that moved only that inverter 1.6 um west, out from
under the strap, ended with no overflow, but it read neither the libraries nor the
constraints, so the router found no clock net and gave the tree no non-default rule
(demand 1,838,528 against 1,874,281), and the same probe without the move also
ended at 0. The move is therefore not shown to clear the cell. A trial route step
in the stage, run that way, reported 0 while the stage's own route, with the
clocks, again went into its extra iterations; the step was taken out again and is
not in the flow.

Probes compared here did not all see the clocks: the probes of the seventeenth
placement's tree before the repeaters were moved (6,376) read no libraries and found
no clock net; those with the repeaters moved (34, 459, 1) read the slow libraries
and the constraints and found 1,401 to 1,409 clock nets. The 28 nets across tiles
carried 6,356 of the 6,376 on their own, whatever the clocks.

Not checked: why the router gives some columns over the tiles no M7 capacity
(the M7 straps are 0.544 um wide every 5.4 um, and the overflow columns lie between
them). The router's own report, not a per-layer capacity map, was read.

M5's reserve and the pin access ahead of global route
-----------------------------------------------------

Two causes were found for the stage's overflow, one for the probe's last cell and
one for what only the stage saw. Probes below ran on the eighteenth placement's
tree with the repeaters moved as the stage moves them, read the slow libraries and
the constraints with propagated clocks (1,409 clock nets), and routed with 3
congestion iterations and ``-allow_congestion``.

* M5's reserve. The last cell lies under an M7 strap. The grid joins the M2 rails
  to the M7 straps, and the via stacks at every rail leave M3 and M5 about one
  vertical track in each gcell under a strap; the reserve of a tenth on M5 took
  that track. With M5 at 0 (``flow/sca_top/settings.tcl``) the probe ended at 0,
  as it did with M7 at 0 as well; M5 then carries 6% of its capacity. The router
  took the non-default rule off one clock net (``clknet_0__37811_``, a clock gate's
  root in the east band) in both.
* Pin access. The stage ran ``pin_access`` ahead of global route; the probes did
  not. A probe that did, with the stage's two corners, ended at 25 in 12 cells,
  all along the south edge of the bottom row of tiles (y 54.2 to 55.3 um), on the
  tiles' pins and on the trunk's branches to tiles 4 to 7, and the router took the
  non-default rule off those four branches and one more clock net. The bottom row
  is mirrored, and its tiles' edge at y 54.54 um lies 0.18 um below a gcell row's
  edge (54.72 um), so the pins' access points fall in a gcell row wholly inside the
  tile, with no horizontal capacity and three vertical tracks a gcell. The stage
  now routes globally without pin access, and detailed routing finds its own
  access points.

.. list-table::
   :header-rows: 1

   * - global route on the eighteenth placement's tree
     - M5 reserve
     - pin access first
     - total overflow
   * - probe
     - 0.10
     - no
     - 1 (one cell under an M7 strap)
   * - probe
     - 0
     - no
     - 0
   * - probe, the stage's setup
     - 0
     - yes
     - 25 (12 cells on the bottom row's south edge)
   * - stage, 50 iterations (stopped)
     - 0.10
     - yes
     - not cleared after 31 iterations
   * - stage, 10 iterations (stopped)
     - 0
     - yes
     - not cleared; trunk branches to tiles 4 to 7 relaxed one by one
   * - stage as committed, 10 iterations
     - 0
     - no
     - 0, no non-default rule relaxed, 2 min 35 s

On the stage's global-routed database (commit b6cf8c2), read at the slow corner
alone with global-route wires and propagated clocks, the tiles' clock pins are at
484.0 to 494.1 ps from the ``clk`` port, so with the tile's own 125.8 ps the tiles'
registers are at about 610 to 620 ps, and the top's 7,312 ``clk`` registers at
652.2 ps (mean; 552.8 to 730.4 ps), against the 595 ps budget. At that corner alone
the worst setup slack is -10.8 ps and the worst hold slack +13.0 ps. The own
utilization check reads 53.4% of the 289,864 um2 core (56,925 cells, 7.1% SLVT),
over the plan's 53%, before the ECO's hold buffers.
