Top clock tree: gates on taps of their own, and the west band's source
=====================================================================

The top's tree was built again seven times (by hand, ``flow/sca_top/cts.tcl`` at its
4 threads, on the routed tile's views of the layout built from commit d13a78a). Times are at the slow corner with placement wires and the clock wires
estimated as M5; "after repair" is the end of the stage: design repair, setup repair,
then hold repair with setup misses allowed. The starting point is the fourteenth
placement's tree (run record "Top clock tree: taps by region and gated branches"):
-119.0 ps setup, 2,764 hold buffers, gated groups 60 to 125 ps after the tiles'
registers.

Changes to the tree
-------------------

* **Clock gates on taps of their own.** A clock gate on a tap's net was a leaf of the
  tap's tree, and its registers came behind the gate and a tree of their own. Each
  region's gates now hang on a second tap, fed from the same wire as the registers'
  tap, with a shallow tree; the gates whose registers still come early are delayed to
  the tiles' registers (before, to the mean of the top's registers, which the late
  gated groups had pulled to 708 ps).
* **Bands split.** The north and south bands each have two taps, split at the
  array's middle, and the west band two, split at the array's mid-height.
* **Input registers' leaves.** The registers that capture the activation and weight
  ports are cut into leaves by x and then by y. Cut by x alone, a leaf spanned the
  west band's height: its wire took 37 ps and 149 ps of slew at a register, and
  twelve hold buffers went onto a weight input (-45.1 ps after repair).
* **West band's source.** Fed from the trunk's root, the west band's taps share only
  the root with the rest of the design; fed from the trunk's centre, they share the
  trunk up to the centre but arrive late.

Placement changes made alongside (run record "Placement of both levels", section
"Fifteenth to seventeenth placements"): ``patch_sent`` held at the result port, and
the scan enable's net buffered.

Results
-------

.. list-table::
   :header-rows: 1

   * - build
     - placement
     - west band fed from
     - taps' registers (mean, ps)
     - delay buffers ahead of gates
     - setup after repair
     - total negative setup
     - hold buffers
   * - gate taps, one west tap
     - 14th
     - centre
     - west 729.1; others 655.5 to 670.4 (tiles' 659.2)
     - 100
     - -53.4 ps (``res_ready`` to ``patch_sent``)
     - -292.0 ps
     - 3,480
   * - west split, 2-D input leaves
     - 15th
     - centre
     - west 726.8 and 696.2; others 654.5 to 672.9 (tiles' 659.7)
     - 86
     - -89.7 ps (``beat_first`` to ``act_ready``, six hold buffers)
     - -782.4 ps
     - 3,975
   * - west from the root
     - 15th
     - root
     - 665.4 to 681.3 (tiles' 670.5)
     - 785
     - -61.1 ps (a requantizer's sum)
     - -1,730.2 ps
     - 4,313
   * - west from the root, delay shared with the gates
     - 15th
     - root
     - 672.5 to 682.4 (tiles' 670.5)
     - 29
     - -114.2 ps (dispatcher slot entry to compaction and credits)
     - -11,888.9 ps
     - 4,258

   * - as the second, on the seventeenth placement
     - 17th
     - centre
     - west 729.8 and 724.8; others 653.9 to 668.5 (tiles' 658.3)
     - 127
     - -104.4 ps (``beat_first`` to ``act_ready``)
     - -561.6 ps
     - 4,472

   * - control registers off the input tree
     - 17th
     - centre
     - as the previous build
     - 127
     - -20.0 ps (dispatcher slot entry to push register)
     - -150.2 ps
     - 4,490

Worst hold after repair was between +2.0 and +7.5 ps in every build. The last two
builds are on the committed placement, the last with the committed script. With the
middle channel kept free, the west band holds more of the dispatcher's registers (1,029 against 784) and
both its taps come about 70 ps after the tiles' registers. Every path that misses by
more than 23 ps starts at the activation port's first-flag register ``beat_first``,
an input register clocked ahead of the mean, through hold buffers into the west
band's registers. The last build takes the ports' control registers (valid, first,
phase, bank: 6 of 262) off the input registers' tree, so that they hang on their
region's tap with the ingest state that they feed, and only the 256 data registers
lead the mean; their own inputs then take the hold buffers. Setup after repair is
-20.0 ps (total -150.2 ps), all from the dispatcher's slot entries into push
registers and a credit. ``sca_top_cts.png`` is this build: the middle channel holds only the
job's setting registers (held at their mean from the first placement, which lies
there) and the clock, and the dispatcher's and the compaction's cells sit in the
channels between the first three columns.

What the builds show
--------------------

Gates on taps of their own brought most gated groups to the taps' registers: in the
second build (``reports/cts_clock_groups.rpt``, before repair) the gated groups'
means have a median of 673.2 ps against the tiles' registers' 659.7 ps, from 648.6
to 762.2 ps, the latest behind the west band's northern tap. Before, they ended 60
to 125 ps after the tiles' registers.

The west band is the open question. Fed from the centre, its taps come up to 67 ps
after the tiles' registers with nothing to take out: the wire from the centre is
about 390 um (four repeaters) and the taps' trees take the rest. The registers that
capture the activation port are clocked ahead of the mean, so the paths from them to
the west band's registers then need hold buffers (six on the activation port's first
flag, whose setup then missed by 89.7 ps). Fed from the root, the taps are balanced,
but the paths between the west band and the array share only the root, and the 5%
derate on either side's own 600 ps costs about 60 ps on each: the dispatcher's slot
entries into the compaction and the credits, which sit at the array's west end on
the centre's taps, then miss by up to 114 ps. The committed script feeds the west
band from the centre (the second build).

The worst path that the tree does not cause is inside a requantizer: a path of 22 cells
in its sum from ``level_4_reg`` to ``total`` (about 850 ps of logic at the slow
corner), which missed by 48.6 ps already on the fifteenth placement with ideal
clocks, and by 57.1 ps after the tree, before hold repair.

Global route
------------

A global route of the second build (``global_route -congestion_iterations 3
-allow_congestion``, 4 threads, 2 min 43 s) ended with a total overflow of 39,982
and 9.6% of the resources used::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2744119        414083           15.09%             5 /  0 / 11135
    M3             3718366        525650           14.14%             1 /  3 / 18939
    M4             4033867        524956           13.01%             5 /  0 / 3667
    M5             4182123        332392            7.95%             1 /  2 / 5777
    M6             3705026        252136            6.81%             4 /  0 / 464
    M7             3324387         39393            1.18%             0 /  0 /  0

The overflow is local. Summed over 40 um bins, the largest are at the array's west
end (x 80 to 200 um, y 160 to 240 um: 3,267, 1,855, 1,801, 1,131), where the
dispatcher's and the compaction's registers sat in the channel between the two rows
of tiles, and many edges have no capacity at all: nets from cells in the channels
were routed over the tiles, where the tile's obstructions leave only M7, which runs
vertically. The stage's own global route (50 congestion iterations) on the
fourteenth placement's tree had not finished after an hour in the maze router and
was stopped. The placement now keeps its cells out of the middle channel (run record
"Placement of both levels").

On the last build, the same 3-iteration probe (1 min 13 s) ends with a total overflow
of 6,376, all on the horizontal layers (M2 4,546, M4 1,601, M6 229), 9.1% of the
resources used. The stage's own global route (``flow/sca_top/route.tcl``, 50
congestion iterations) was still in its extra iterations at the 27th, 35 minutes
after it began routing, when this record was written. The overflow in the probes is
on nets whose two ends lie on either side of a tile at the same height (for example
a repeater from the repair's buffering every 100 um at the array's west edge, and its
load in the channel between the first two columns); the way round a tile 132 um tall
leaves the net's bounding box far behind, which is the likely reason that the
iterations do not clear it (not confirmed in the router). The fix belongs to
placement: no cell in the channels between the columns whose nets run west or east
across a tile, and no repeater on a straight line across one.

What was not checked
--------------------

None of these trees was routed or extracted; the flat insertion and skew scripts
have not run on the top. Insertion is over the 595 ps budget in every build (the
tiles' registers at 660 to 671 ps). Each build was run once; the differences between
builds on the same placement come from the tree only, but builds on different
placements also differ in placement.
