Tile: the input registers' tree scaled with the corner, and the ECO's hold repair
===================================================================================

The tile of the rebuild at 54% (run record "Tile rebuild at 54%, with its clock pin
on the middle channel's side") ended its ECO at -74.6 ps of setup at SS. This
record traces that miss to the input registers' clock tree, and the tile's tree,
route and ECO were run again with the flow of this record's commit.

The miss
--------

Read alone at SS on the ECO's database (``flow/common/judge.tcl`` settings,
``report_checks``), the worst path runs from ``push_write_row[10]`` into
``g_pair[5].u_pair.write_row[0]`` through four hold buffers and the input buffer::

    input external delay                          949.6
    hold5391/Y (BUFx2_ASAP7_75t_R)                1045.6
    hold4454/Y (BUFx2_ASAP7_75t_R)                1090.4
    hold5392/Y (BUFx2_ASAP7_75t_R)                1122.4
    input3910/Y (BUFx2_ASAP7_75t_L)               1145.6
    hold4455/Y (BUFx2_ASAP7_75t_SL)               1162.9   required 1088.3, slack -74.6

The same path read alone at FF had 58.6 ps of hold left. Before the ECO the
routed tile's worst setup was -34.1 ps (``read_pixel[5]`` into ``drain_data[17]``,
a placement buffer taking 192 ps on the select's fan-out) and the input path
above had two hold buffers and +13.0 ps. The ECO inserted 451 hold buffers
under the shift constraints and 370 under the functional ones, the latter with
``-allow_setup_violations``, which let them take setup past zero.

Why the inputs need hold delay at FF
------------------------------------

The ports' hold budget counts from the registers' mean clock arrival, and the
input registers hang on a tree of their own (``build_capture_tree``) that should
clock them ahead of that mean. With the clock pin moved to the middle of the
south edge, that tree's wires cross the tile to the registers along the north
pin edge, with one repeater every 100 um, and their delay barely changes with
the corner. On the routed tile, read alone at each corner:

.. list-table::
   :header-rows: 1

   * - ``g_pair[5].u_pair.write_row[0]`` clock
     - SS
     - FF
   * - reference register (mean arrival)
     - 246.1 ps
     - 129.9 ps
   * - this register
     - 200.6 ps (45.5 ahead)
     - 146.8 ps (16.9 behind)
   * - wire stage ``clk_inputs_wire_1_1``
     - 46.5 ps
     - 44.3 ps

Over all 302 input registers, in a two-corner session on the routed SPEF
(``report_clock_lead``, now in ``flow/common/clock_tree.tcl``), the lead was
20.0 ps at SS and 11.1 ps at FF; the branch behind the longest wire came after
the mean at FF. So the inputs needed about 32 ps of hold delay at FF, which
costs two to three times that at SS.

Changes
-------

* The input registers' tree has a repeater every 25 um (``input_clock_step`` in
  ``flow/sca_tile/cts.tcl``), so that its delay is mostly its buffers', as the
  main tree's is, and the lead scales with the corner. The tree stage now
  reports the lead at both corners.
* The ECO repairs functional hold without ``-allow_setup_violations``, so that a
  hold buffer goes in only where setup keeps its margin. The shift-mode repair
  still allows them, since its session reads only the shift constraints.

Results
-------

Tree stage (placement wires, two-corner session)::

    clk_inputs: 302 registers on 20 leaves of their own, 4 emptied clock buffers removed
    input registers: clocked 22.8 ps ahead of the mean at slow (221.0 against 243.8 ps)
    input registers: clocked 14.5 ps ahead of the mean at fast (133.5 against 148.0 ps)
    worst slack max -12.7, worst slack min 7.1

Global route: no overflow, -6.4 ps of setup and +2.9 ps of hold.

Detailed route, at 10 threads: 20,395 violations after the 0th iteration, then
3,571, 2,876, 77, 1, 1 and 0, in 1 h 02 min of routing. The ECO read the
routed tile alone at each corner::

    eco routed: func SS, worst setup -8.6 ps, worst hold 19.3 ps, alone
    eco routed: func FF, worst setup 104.0 ps, worst hold 3.2 ps, alone
    eco routed: shift FF, worst setup 2370.8 ps, worst hold -5.6 ps, alone
    eco: 385 cells new, moved or resized, 25 Vt swaps, 764 nets routed again

against -34.1, -4.2 and -15.0 ps, and 839 changed cells, on the first rebuild.

ECO routing
-----------

The first routing attempt stopped after the router's first iteration on
``g_bank[8].u_bank.shadow_value[41]/D`` (``DRT-1231``), a pin whose net kept
its wires and with no new cell within 2 um of it. The next attempt, as
``flow/common/eco.sh`` now runs it, routed every signal net again from its
guides (48,805 nets; the clock nets kept their wires): 22,626 violations after
the 0th iteration, then 3,810, 2,921, 72, 9, 9 and 0, in about 1 h 50 min at 8
threads. Judged alone after it::

    eco after repair: func SS, worst setup 1.4 ps, worst hold 28.7 ps, alone
    eco after repair: func FF, worst setup 89.0 ps, worst hold 5.8 ps, alone
    eco after repair: shift FF, worst setup 2370.5 ps, worst hold 8.6 ps, alone
    Design area 8214 um^2 54% utilization.

Sign-off
--------

The Vt stage found the tile met and copied it, and the first sign-off run
(``signoff run signoff/sca_tile.toml --record``) failed slack alone::

    fail setup/func/SS: -0.010797 ns (at least 0), push_write_slot[12] to
    g_pair[6].u_pair.write_slot[0]$_DFF_P_/D; 7 of 19785 endpoints miss

The same path read +1.4 ps in the stage's session with sign-off's own SPEF:
sign-off counted the port budget from ``g_lane[1].u_lane.u_queue.storage[2][2]``,
clocked at 250.6 ps, and the stage from ``g_port[14].u_arbiter.above[1]``, at
238.4 ps, both chosen as the register nearest the mean. Why the two sessions
pick differently was not traced. The Vt stage now counts setup as met from
15 ps judged alone; it made 17 cells faster (hold buffers on input paths and
one flop into ``scan_out[1]``) and judged +16.1 ps at SS, hold unchanged.

The second run, on the layout of commit 7e67b11, ends::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
        drop/VDD  0.18771 % (at most 0.5), 1.31 mV at place3475 (65.016, 121.23)
        drop/VSS  0.14871 % (at most 0.5), 1.04 mV at clkbuf_1_0__f_clk_regs (52.11, 45.36)
    PASS  goals        1 of 1 items passed
    figures: ... die_area_um2=15695 cell_area_um2=8167.7 setup_slack_ns=0.003915
      hold_slack_ns=0.005847 ... outline_area=15695
    SIGNOFF PASS sca_tile: 27 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, faults, record

Own checks on that layout (``make own-*-sca_tile``)::

    PASS sca_tile utilization: 54.2% of 15159 um2 core, target 54%, 53 to 55% allowed
    PASS sca_tile SLVT share: 14.0% SLVT (7175 of 51292 cells), limit 35%
    PASS sca_tile: worst setup slack 3.9 ps          (flat timing, SS)
    PASS sca_tile request_grant_pop: setup slack 26.7 ps, 0 exceptions
    PASS sca_tile accumulate: setup slack 49.4 ps, 0 exceptions
    PASS sca_tile: worst hold slack 5.8 ps           (flat timing, FF)
    PASS sca_tile skew: 40.4 ps, limit 80 ps         (SS; 26.3 ps at FF)
    PASS sca_tile insertion delay: 264.9 ps, limit 595 ps
    PASS scan shift: 4 chains, longest 2426 flops
    PASS reset xcheck: 17 control outputs (pop, shadow_ready) known from reset on

The tile's register latency behind its pin at SS is 125.4 ps in its final
slow view, against 177.4 ps in the tree stage's view (placement wires): the
top's tree, balanced to the tree stage's view, would put the top's registers
about 52 ps after the tiles'.

The final tile is in ``sca_tile_final.png`` (cells coloured by register group,
logic grey).
