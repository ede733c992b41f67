Top: the taps' wires in the channels, fifteen regions, and balance at global route
=================================================================================

The top was given its tree and globally routed three times on the placement of
commit 2c5a963 (the last one made, on the tile's tree-stage views), with the tile's
tree-stage views of the rebuild in run record "Tile: the input registers' tree
scaled with the corner, and the ECO's hold repair". Arrivals below are the slow
corner's late ones with global-route parasitics, from the route stage's
``route_clock_groups*.rpt`` (``report_clock_groups``), in ps. The tiles' registers
come about 177 ps after their pins (the tile's slow view), at about 500 ps.

Faults found
------------

* First run (taps fed straight from the source beside the trunk's centre, the
  west band cut in four): the four west taps came 48 to 91 ps after the tiles'
  registers. Their wires ran straight across the tiles, and the legalizer put
  their repeaters up to 55 um off the line (``clk_top_west_1_wire_2`` at
  (227.3, 104.0) um for a line through (172, 104)). The run was stopped after its
  global route.
* Each tap's wire now runs in the channels (``clock_path`` in
  ``flow/sca_top/clock_trunk.tcl``): along the middle horizontal channel and then
  up or down the band for the west and east bands and the channels, up or down the
  middle vertical channel and then along the band for the north and south bands.
* The tree stage balances the taps with placement wires, which read the trunk on
  M6 and M7 about 100 ps slower than its global route. The route stage now
  balances each tap again with the global route's parasitics
  (``rebalance_top_taps``): a tap late by more than 8 ps loses delay buffers, one
  early by more gains them.

Second and third runs
---------------------

The second run kept the old regions with the west band in four; the third cut the
north and south bands in four by width and kept only the middle half of the
array's height as the channels' two regions (fifteen taps, specification's
clocking section), since in the second the channels' taps reached registers at
the array's south and north ends along the narrow channels and the bands' taps
those near the middle channel, 180 um away.

.. list-table::
   :header-rows: 1

   * - after balance at global route
     - second run (11 taps)
     - third run (15 taps)
   * - tiles' clock pins
     - 321.9 to 323.1
     - 322.5 to 324.0
   * - taps' registers, least to most
     - 452.3 to 588.5 (channels' east tap)
     - 456.8 to 550.6 (north band's first tap)
   * - taps' means
     - 488.2 to 525.2
     - 493.1 to 527.8
   * - registers behind clock gates
     - 475.6 to 588.8
     - 478.2 to 592.2
   * - setup and hold after repair at global route
     - -30.0 ps (a clock gate's enable from the reset synchronizer), -10.6 ps
     - -20.9 ps (``act_ready`` from ``job_begin``), -12.5 ps
   * - overflow
     - none
     - none

The tiles' eight pins lie within 1.5 ps of each other at about 323 ps, and every
register of the top by 592 ps, within the 595 ps limit. The spread over both levels
is not met: the taps' earliest registers (457 ps) to the latest behind a clock gate
(592 ps) are 135 ps apart, against 100. What holds it:

* Registers behind clock gates come up to 92 ps after the tiles' registers; the
  gates' own taps are only ever delayed, never sped up.
* One delay buffer added at global route moved the west band's first tap by 43 ps
  where the stage counts 24 (484.8 to 527.8 ps), and the west band's second tap and
  the north band's first stay 24 to 26 ps late with no delay buffer to remove.
* Within a tap, the earliest leaves come about 45 ps before the tap's mean.

The tree stage still reads ``act_ready`` from ``job_begin`` at -113.7 ps with
placement wires: ``job_begin`` sits in the channels, ``act_ready`` at its port on
the west edge, and the path crosses the die through long wires (145 and 98 ps at
SS). At global route it reads -20.9 ps after repair.

The third run's global route is the one detail-routed next.

Fourth run: the tile's final views, and the tiles' pins delayed
----------------------------------------------------------------

The tile's final slow view puts its registers 125.4 ps behind its pin at SS,
where its tree-stage view said 177.4 ps (run record "Tile: the input
registers' tree scaled with the corner, and the ECO's hold repair"). The
third run's tree, balanced to 177.4 ps, would leave the top's registers about
52 ps after the tiles'. The same placement was given its tree and global route
again in a scratch build folder (``TOP_BUILD``) with the final views, and the
route stage now first delays the tiles' pins where the taps' registers come
after the tiles' in the mean (``taps_lateness``, ``delay_tile_pins``: as many
``BUFx4`` delay buffers beside each column's leaf of the trunk). Placed at the
trunk wire's driver instead, two such buffers took 115 ps where 48 were asked
(tree stage, placement wires); beside the leaf, 45 ps.

::

    clock rebalance: the taps' registers 45.7 ps after the tiles' in the mean,
      2 delay buffers ahead of each column's leaf
    clock rebalance: 9 delay buffers of 23.2 ps each at SS, tiles' registers at 489.6 ps
    clock rebalance: 0 delay buffers removed, 17 added

.. list-table::
   :header-rows: 1

   * - after balance at global route, final views
     - ps at SS
   * - tiles' clock pins
     - 360.9 to 370.5 (tiles' registers about 489.6)
   * - taps' registers, least to most
     - 444.5 to 533.8
   * - taps' means
     - 482.3 to 523.6
   * - registers behind clock gates
     - 433.3 to 588.9
   * - setup and hold after repair at global route
     - -32.3 ps (a requantizer's sum), -27.7 ps
   * - overflow
     - none

Without the gated branches, the top's and the tiles' registers lie within
about 90 ps of each other; the gated branches, balanced only in the tree
stage with placement wires, spread from 56 ps before the tiles' registers to
99 ps after them, and set the spread over both levels at 156 ps. Balancing
them again at global route, as the taps are, is the next step; it was not run.

Fifth run: the gated branches balanced again
--------------------------------------------

The route stage of commit defe4b4 on the fourth run's tree (same scratch
folder) also balances the gated branches at global route
(``rebalance_clock_gates``)::

    clock gates: 0 delay buffers removed and 40 added at global route, tiles' registers at 489.6 ps

The earliest gated registers moved from 433.3 to 475.9 ps; the latest stay at
588.9 and 585.1 ps (gates ``_73464_`` and ``_73459_``, 128 registers each),
which have no delay buffer ahead of them to remove. The spread over both levels
is 444.5 to 588.9 ps, 144 ps against 100; setup -35.0 ps and hold -16.1 ps
after repair at global route. Both gates stand at the die's west edge (x about
15 to 20 um, y 183 to 191 um) in the west band's second region, whose 29 gates
hang on one gates tap behind two levels of the tree builder's buffers, fed by a
tap wire of about 340 um from the source; the region's registers' tap is itself
34 ps late with nothing to remove. Their own trees were not read.

Sixth run: the make graph's build on the final views, and the large gates
---------------------------------------------------------------------------

From commit eede163 the make graph gives the top its tree, global route and
detailed route on the tile's final views, and every clock gate of more than 96
registers takes a buffer of its own from its region's wire, beside the gate,
instead of a leaf of the gates' tap (23 gates). The main build folder ran it on
the same placement, and its detailed route is the one carried on::

    clock taps: 23 clock gates of more than 96 registers on buffers of their own
    clock rebalance: the taps' registers 61.9 ps after the tiles' in the mean,
      3 delay buffers ahead of each column's leaf
    clock rebalance: 7 delay buffers of 22.8 ps each at SS, tiles' registers at 510.7 ps
    clock rebalance: 0 delay buffers removed, 22 added
    clock gates: 0 delay buffers removed and 61 added at global route, tiles' registers at 510.7 ps

.. list-table::
   :header-rows: 1

   * - after balance at global route, ps at SS
     - fifth run (trial)
     - sixth run
   * - tiles' clock pins
     - 360.9 to 370.5
     - 383.3 to 386.1
   * - the west band's two late gates (``_73464_``, ``_73459_``)
     - 588.9, 585.1
     - 539.4, 536.4
   * - top registers, least to most
     - 444.5 to 588.9
     - 473.4 to 584.4 (``clk_top_north_1_tap_out``)
   * - setup and hold after repair at global route
     - -35.0, -16.1
     - -38.3, -27.5
   * - overflow
     - none
     - none

The two late gates came 50 ps earlier, but the north band's four taps came 18 to
45 ps later than in the trial before balance (north_1 557.9 ps in the mean, 47 ps
after the tiles' registers, with nothing to take out). The cause is where the new
buffers stand: each sits beside its gate, 77 to 147 um from the last repeater of
its region's wire (``clk_top_gate_7`` 108.5 um from ``wire21435`` in north_1,
``clk_top_gate_8`` 147.3 um in north_2, eight buffers about 118 um each from
``clk_top_east_wire_2``), so the shared net that also feeds the region's taps got
that much more wire. Placed beside the gates' tap instead, each buffer would drive
its own wire to the gate. That change was not run: the detailed route had
started, and the spread over the top's registers is 111 ps here against 144 ps
in the trial.
