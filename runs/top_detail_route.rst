Top detailed route
==================

First run
---------

The committed detailed-route stage (``flow/sca_top/detail_route.tcl``, 8 threads,
then ``-droute_end_iter 64``) ran by hand on the route stage's database of commit
b6cf8c2: the eighteenth placement's tree, global route without overflow, repair at
global route (+3.1 ps setup, -17.6 ps hold). It was stopped unfinished, in its 11th
iteration after 4 h 25 min, since the iterations past the 7th fixed few violations
(64 to 57, all but six of them rect-only) and the stubborn-tiles iterations take
35 minutes each; it wrote no database and no violation
report, and the top has no routed layout yet.

The router's own counts, from its log:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
   * - pin access and track assignment
     -
     - about 8 min
   * - 0th
     - 18,947
     - 1 h 04 min
   * - 1st
     - 2,436
     - 1 h 17 min
   * - 2nd
     - 1,778
     - 33 min
   * - 3rd
     - 219
     - 16 min
   * - 4th
     - 107
     - 11 min
   * - 5th
     - 97
     - 7 min
   * - 6th (guides tiles)
     - 64
     - 4 min
   * - 7th (guides tiles)
     - 64
     - 3 min
   * - 8th (stubborn tiles)
     - 57
     - 35 min
   * - 9th and 10th (guides tiles)
     - 57, 57
     - 2 min each
   * - 11th (stubborn tiles)
     - not ended
     -

After the 6th and 7th iterations the 64 were, and after the 8th to 10th the 57::

    Viol/Layer          M3     M4     M5
    Metal Spacing        4      1      5
    Rect Only            0     30     24

    Viol/Layer          M3     M4     M5
    Metal Spacing        1      1      4
    Rect Only            0     27     24

Peak memory was 28 GB. The tile, routed the same way, ended at 0 after its
iterations past the 3rd took under 15 minutes together (run record "Tile
routing"); here the first stubborn-tiles iteration alone took 35 minutes and fixed seven.
Where the rect-only violations lie was not seen, since the report is written
only at the end. The M4 and M5 rules reject a shape whose union with another on
the same net is not a rectangle, as where a wire or a via's landing meets a
macro's pin off its axis: the SRAMs' pins are 24 nm squares on M4 at their west
edge, and the tiles' pins 24 nm wide strips on M5 at their edges; that they are
the cause is a guess that the report has to confirm.

The stage then bounded the search near the 7th iteration (about 3 h 45 min at 8
threads on this tree, pin access included), so that it writes its database and
report for the ECO stage.

The trunk's rule on M4 and M5
-----------------------------

The guess above was checked on the global-routed database before the second run.
Every signal pin of the SRAMs and tiles on M4 and M5 lies on its layer's track
(a script over their 4,264 signal pins found none off it), so the pins are not the cause.
What differs from the tile is the trunk: the tree stage gives its 22 nets a rule
of double width and spacing (48 nm on M4 and M5), and their guides lie mostly on
M4 and M5, with eight of them ending on the tiles' 24 nm clock pins on M5. On M4
and M5 the technology allows only the widths of a width table (24, 120, 216 nm and
up) and rectangles only, so a 48 nm wire cannot meet a 24 nm via landing or pin,
or narrow near a pin, without a shape that is no rectangle. The first run's
stubborn counts fit that: 24 on M5 from the 3rd iteration on, none anywhere but
M4 and M5 after the 2nd.

The detailed-route stage now gives the trunk's rule the layer's own width on M4
and M5 before it routes, and keeps the double spacing there and the double width
and spacing on M6 and M7. The global route is unchanged, with guides laid for the
wider wire.

Second run
----------

The stage of commit 6e9904f, on the same global-routed database and at the same
8 threads, ran to its end in 3 h 36 min after 6 min of pin access and track
assignment, with no rect-only violation after any iteration. With
``-droute_end_iter 8`` the router runs the 0th to 8th iterations. The router's
counts, from its log:

.. list-table::
   :header-rows: 1

   * - iteration
     - first run
     - second run
     - second run's time
   * - 0th
     - 18,947 (rect-only: M4 172, M5 102, M6 3)
     - 17,833 (none rect-only)
     - 57 min
   * - 1st
     - 2,436
     - 2,301
     - 1 h 19 min
   * - 2nd
     - 1,778
     - 1,350
     - 29 min
   * - 3rd
     - 219
     - 93
     - 20 min
   * - 4th
     - 107
     - 12 (guides tiles)
     - 3 min
   * - 5th
     - 97
     - 11 (guides tiles)
     - 1 min
   * - 6th
     - 64 (guides tiles)
     - 11 (guides tiles)
     - 1 min
   * - 7th
     - 64 (guides tiles)
     - 3 (stubborn tiles)
     - 26 min
   * - 8th
     - 57 (stubborn tiles)
     - 1 (guides tiles)
     - 13 s

From the 4th iteration on, all that was left was M3 spacing between VSS and nine
nets of the scan enable's buffer tree (BUFx24 drivers with 44 to 124 pins), read
from the report that the stage now writes after every iteration::

    violation type: Metal Spacing
        srcs: net:VSS net:net22355
        bbox = (122.4720, 355.2890) - (122.4900, 355.3030) on Layer M3

The last one, on net22350 at (36.00, 181.95), stands in the stage's report. The
stage then placed 450,403 fill cells, and the antenna check found no violation.
The ECO stage now takes the nets named in that report, removes their wires with
those of the nets that the repair touches, and routes them again.

ECO on the routed top
---------------------

The ECO stage (``flow/common/eco.tcl``, 8 threads) read the second run's
database with the router's report. Extracted, the routed top reads::

    eco: 1 nets left in violation by the detailed route
    eco routed: worst setup -43.2 ps, worst hold -27.1 ps

The worst setup path runs from tile 4's ``pop[0]`` to ``u_feed.pop_return[0]``
in the west band, 810 ps of repeated wire and logic after the tile's 247 ps
clock-to-output; at global route it had read +3.1 ps. Hold repair inserted 111
buffers at 407 endpoints. The stage failed twice before it reached routing:

* Setup repair stopped with the resizer's error on a net whose global route
  reached one of its three pins::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_38504_/Y'
      and net '_09944_' at grid (89775, 196365): found route to 1 pins, expected 3

  The stage now repairs setup again by sizing and Vt alone when that happens.
  From the 19 endpoints left, that ended at +10.1 ps (7 cells upsized, 24 Vt
  swaps).
* The placement check then failed on four overlaps: the stage locked every cell
  that existed before the repair around the legalizer, upsized ones too. It now
  leaves a cell free when its width changed.

The third attempt legalized the 531 new, moved or resized cells and routed 1,027
nets again (those of the changed cells and the one net in violation). Its
router ran pin access (7 min) and track assignment over all 618,166 guides, and
then swept the whole die in its 0th iteration, which had reached 60% with 1,122
violations after 40 minutes and 90% with 1,498 after 58, and stopped before
the iteration's end on a pin that the router had no access point for::

    [ERROR DRT-1231] Pin u_result_buffer.queue\[492\]$_DFF_P_/SE does not have access point

The ECO wrote no database. With the detailed-route stage's 1st iteration
(1 h 19 min) as a guide, its routing would in any case have needed hours more. Two changes followed for the next attempt: a cell that
only changed its Vt (24 of the 31 resized) keeps its wires, since the kit's
flavours differ only in their implant layers, and the ECO's router is bounded at
8 iterations with a report after each, as in the detailed-route stage. The pin
without an access point is not handled yet.

Clock arrival on the routed top
-------------------------------

A probe on the second run's database, with the ECO stage's extraction of it, the
slow corner alone and the functional constraints (not flat, not the project's own
clock-tree script), read the late rising arrival of ``clk``:

.. list-table::
   :header-rows: 1

   * - where
     - global route (commit b6cf8c2)
     - detailed route (commit 6e9904f)
   * - the tiles' clock pins
     - 484.0 to 494.1 ps
     - 432.4 to 448.4 ps
   * - the tiles' registers (with the tile's 125.8 ps)
     - about 610 to 620 ps
     - about 558 to 574 ps
   * - the top's 7,304 clk registers
     - 652.2 ps mean, 552.8 to 730.4 ps
     - 592.4 ps mean, 486.2 to 657.7 ps, 3,983 over 595 ps

The trunk's narrower M4 and M5 wires did not make the tiles later: the global
route's estimate was the pessimistic one. The tiles now meet the 595 ps budget in
this probe and about half the top's registers do not.

The own utilization check on the same database reads 53.4% of the 289,864 um2
core (target 53%, fails) and 7.1% SLVT cells (4,064 of 56,925).

.. image:: sca_top_routed.png
   :width: 640
   :alt: cells of the detail-routed top, before the ECO

The picture (``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py`` on
the second run's database) shows the cells of the detail-routed top before the
ECO, fill left out.

Rebuild on the corrected tile views
-----------------------------------

The make graph's detailed route of commit f5c6f4a (12 threads), on the route
stage's database of the same commit: the placement of commit 2c5a963, the tree
on the tile's corrected final views (run record "Tile views: the final views
without wire parasitics"), functional and shift-mode hold repaired at global
route (515 and 16 buffers, hold +6.4 ps, setup -17.5 ps with both corners in
the session), no overflow.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
   * - pin access
     -
     - 2 min
   * - 0th
     - 16,994
     - 20 min 54 s
   * - 1st
     - 3,008
     - 28 min 14 s
   * - 2nd
     - 2,423
     - 14 min 03 s
   * - 3rd
     - 204
     - 9 min 57 s
   * - 4th
     - 43
     - 6 min 12 s
   * - 5th and 6th (guides tiles)
     - 34, 34
     - 6 min 16 s, 6 min 51 s
   * - 7th (stubborn tiles)
     - 37
     - 21 min 38 s
   * - 8th (guides tiles)
     - 16
     - 3 min 10 s

In all 1 h 57 min, 1,044,327 um of wire. The 16 left are 7 M3 spacings from
signal nets to VSS and 9 shorts to VDD or VSS, six of them on one gated clock
net (``clonenet_1__37959_``); the ECO's routing takes them on. The router's
peak memory was 47.7 GB, on a machine of 47 GB: the stubborn-tiles iteration
at 12 threads grew from about 27 GB to 46.5 GB, and the run finished only
because an 8 GB swap file was added by hand during it. Nothing else may run
beside this stage at 12 threads, and the thread count of the stage is to come
down before a release run.
