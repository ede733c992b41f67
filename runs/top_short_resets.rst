Top rebuild on the short-reset mends
====================================

The top's RTL changed at commit 62be908 (drain wait and weight-port copies
cleared by the internal reset, reset request cleared while both domains are in
reset), so the top is built again from synthesis. The build folder was empty at
the start, so the tile was built again as well, with the flow of commit
a35fb1a and its RTL unchanged since commit 1a30406.

Tile
----

The tile's stages repeated the signed-off build at the same thread counts. Its
detailed route ended with no violation, and its ECO read and changed the same
as in run record "Tile: the input registers' tree scaled with the corner, and
the ECO's hold repair"::

    eco: shift-mode hold before repair: -0.1 ps, aimed 5.5 ps higher, as read alone
    eco: shift-mode hold after repair: 13.5 ps
    eco: 385 cells new, moved or resized, 25 Vt swaps, 764 nets routed again

Its first ECO route stopped on a pin without access point
(``g_bank[8].u_bank.shadow_value[41]$_DFF_P_/D``, DRT-1231), and the second
attempt routed every signal net again from its guides to zero violations, as
in that record. The Vt stage gave the same figures as the signed-off build::

    eco vt: 17 cells changed their Vt
    eco after Vt swaps: worst setup 16.1 ps, worst hold 5.8 ps

``signoff run signoff/sca_tile.toml`` at commit 4f9778d on this copy (9 min)::

    figures: synth_cells=49669 die_area_um2=15695 ... setup_slack_ns=0.003915
             hold_slack_ns=0.005847 timed_endpoints=39660 exceptions=2
    SIGNOFF PASS sca_tile: 28 passed; not applicable: frozen, macros, antenna,
             rebuilt, levels, faults

The make graph read every stamp of a ``make -j2`` run at its start, so the
tile's ECO stamp held the sums of ``flow/common/eco.tcl`` from before a commit
that its ECO then ran with. The next make, for the top, saw the stamp differ and
removed the tile's ECO database to build it again; it was stopped, and the
top's tree and routing stages were run by hand with make's commands on the
tile's final views. Since commit 4f9778d a stamp is read only once the stage
before it has its output.

Top synthesis and placement
---------------------------

Synthesis gave 43,090 cells (43,197 before the mends). The first placement of
the mended RTL read -119.8 ps on one path, from ``hresetn`` to the first stage
of its new synchronizer in the compute domain::

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_job_ctrl.u_sync_request.stage_first[0]$_DFF_P_
                         1000.0 1000.0 ^ input external delay
                          938.0  938.0   max_delay
                                -119.8   slack (VIOLATED)

The bound of 938 ps between the clocks counted the pin's input delay of
1000 ps. The pin's wire to that stage now gets one compute period after the
input delay (commit a800ae7, both modes' constraints), and the second
placement has no endpoint missing at the slow corner with ideal clocks, at 53%
utilization (140,744 um2 of cells)::

    wns max 0.00
    tns max 0.00

``sca_top_place_mended.png`` draws this placement (``scripts/layout_boxes.tcl``
and ``scripts/layout_picture.py``, 900 pixels wide): the tiles, the SRAM columns
at the west and east edges and the top's registers in the bands and channels,
much as in the fourteenth placement.

Tree and global route
---------------------

The tree stage (10 min) on the tile's final views put 23 clock gates of more
than 96 registers on buffers of their own, read the taps with placement wires
at 592.8 to 660.8 ps against the tiles' registers at 601.6 ps, repaired
functional hold with 4,766 buffers and shift-mode hold with 9, and ended at
-69.8 ps of setup and +4.7 ps of hold with placement wires. The route stage
(11 min) balanced the taps again on the global route's parasitics (14 delay
buffers added, none removed), repaired hold with 638 more buffers, and ended
with no overflow::

    clock rebalance: 25 delay buffers of 22.9 ps each at SS, tiles' registers at 524.6 ps
    Total              20611942       1840661            8.93%             0 /  0 /  0
    worst slack max 2.8
    worst slack min -0.1

At SS on the global route (``route_clock_groups.rpt``) the tiles' clock pins lie
at 347.8 to 349.8 ps and the top's 7,058 registers at 487.9 ps
(``clk_top_west_2_tap_out``) to 561.6 ps (``clk_top_west_3_tap_out``, 424
registers, 24.4 ps after the tiles' registers in the mean, with no delay buffer
to take out). On the earlier rebuild's global route the top's registers lay at
468.5 to 583.7 ps, with setup -17.5 ps and hold +6.4 ps.

Four-state reset check
----------------------

``scripts/own/reset_xcheck.sh`` on the top's synthesized netlist of this build
with the tile's final netlist (1 min 36 s)::

    PASS reset xcheck: 7 control outputs known from reset on, through power-up and a job of 32 result beats

Detailed route
--------------

The detailed route ran at 10 threads from 02:38, with memory in use at 19 to
26 GB. Violations after each iteration, from the reports written after each::

    iteration         1      2      3      4      5      6      7      8
    violations    3,415  2,855    170     49     43     40     40     10
    report time   03:34  03:53  04:04  04:12  04:18  04:22  04:26  05:02

The stage ended at 05:03 (2 h 22 min), with 1,052,088 um of wire, no antenna
violation, 53% utilization, and a peak of 36.8 GB at 10 threads (47.7 GB at 12
on the earlier rebuild)::

    [INFO DRT-0267] cpu time = 18:22:52, elapsed time = 02:22:02, memory = 33198.88 (MB), peak = 36824.33 (MB)
    [INFO ANT-0002] Found 0 net violations.
    Design area 141495 um^2 53% utilization.

All 10 that the 8th iteration (stubborn tiles) left are M3 spacing (6) or
shorts (4) to VDD or VSS within 0.4 um of an M7 strap's centre, on six nets,
two of them clock nets (``clknet_4_7_0__37756_`` and the gated
``clonenet_1__37745_``).

Of the 40 left after the 7th iteration, 33 were M3 spacing (19) or shorts (14)
between a signal net and VDD or VSS, and every one of them lies within 0.4 um
of an M7 strap's centre line (straps every 5.4 um from x = 3.78 um). There the
grid's M2-to-M7 stack sits on each rail of the strap's net, and its V2 and V3
arrays (seven cuts across the strap's 0.544 um) leave an M3 pad of about
0.5 x 0.03 um on every other rail, so a pin under a strap has no free vertical
M3 track past the next rail. For example at (122.44, 337.50) um the VSS stack
(``VIA23_1_7_78_78`` and ``VIA34_1_7_78_78`` from x = 122.326 to 122.834)
meets clock net ``clknet_4_7_0__37756_``, whose flops
(``u_drain.g_requant[0].u_requant.level_4_reg[*]``) abut under the strap. The
other 7 were rechecks on signal nets, which the 8th iteration cleared. The earlier rebuild's 15 violations left
after its ECO were of the same kind. Not yet tried: fewer cuts across the
stacks' lower arrays (``add_pdn_connect`` limits them), or cells moved out from
under the straps in the ECO.

ECO with two-cut stack arrays
-----------------------------

Commit e75f90a made the ECO's edits replace every V2 and V3 array of the
M2-to-M7 stacks (43,020 of each, ``VIA23_1_7_78_78`` and ``VIA34_1_7_78_78``)
by two cuts at the same pitch and centre (M3 pad 0.106 um for 0.496), and gave
the shift constraints' bound on ``hresetn`` the mode's own input delay (the
first ECO session read shift-mode setup at -3300.9 ps at SS under the old
bound, 484.4 ps with the new one). The ECO session on the routed database::

    eco routed: func SS, worst setup -61.8 ps, worst hold 20.7 ps, alone
    eco routed: func FF, worst setup 177.1 ps, worst hold -15.9 ps, alone
    eco grid: 43020 stack arrays VIA23_1_7_78_78 replaced by VIA23_1_2_78_78
    eco grid: 43020 stack arrays VIA34_1_7_78_78 replaced by VIA34_1_2_78_78
    eco: shift-mode hold after repair: 8.4 ps
    eco: 383 cells new, moved or resized, 36 Vt swaps, 732 nets routed again

Its first routing attempt stopped after its first iteration (61 minutes) on
a pin without access point (``res_data[3]$_DFF_P_/D``, DRT-1231), and the
second routed every signal net again from its guides: 1 h 35 min at 10
threads, peak 27.9 GB, no antenna violation, and violations after each
iteration of 1,838, 1,243, 29, 2, 2 and then 0 at the 6th. The router left
nothing at the straps, where the detailed route had left all ten. After the
ECO, and after the Vt stage (41 cells changed their Vt)::

    eco after repair: func SS, worst setup -50.0 ps, worst hold 27.7 ps, alone
    eco after repair: func FF, worst setup 179.8 ps, worst hold -3.0 ps, alone
    eco after pass 3: func SS, worst setup -25.9 ps, worst hold 27.2 ps, alone
    eco after pass 3: func FF, worst setup 182.6 ps, worst hold 2.0 ps, alone
    eco after pass 3: shift FF, worst setup 674.1 ps, worst hold 7.3 ps, alone

The ECO's repair had read the functional setup at +3.9 ps: the nets that it
changed have no extracted parasitics in that session and are timed without
wires (EST-0027), so the routed result came out 54 ps worse on the ``pop``
path.

First sign-off
--------------

``signoff run signoff/sca_top.toml --record -j 14`` on that final layout, at
commit e75f90a (45 minutes; excerpt)::

    FAIL  crossings    6 of 7 items passed
            fail synchroniser/hresetn: hresetn reaches clknet_0__37746_.ENA, which is no flip-flop, ... and 234 more
    FAIL  electrical   3 of 13 items passed
            fail slew/func/SS: 175 pins over; worst wire18704/A 0.3732 ns (at most 0.32)
            fail capacitance/func/FF: 1 pins over; worst clone_1__73037_/GCLK 101.4 fF (at most 92.16)
    FAIL  slack        35 of 40 items passed
            fail setup/func/SS: -0.025856 ns (at least 0), g_tile[0].u_tile/pop[8] to u_feed.pop_return[8]$_DFF_P_/D; 2 of 18710 endpoints miss
            fail pending/hold/func/FF, hold/shift/SS, TT, FF: nothing fails under the pending row
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 235.57 ps (at most 60), job_shift[36]$_DFF_P_/CLK; 173 of 7735 pins over
    PASS  lvs          7 of 7 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/drop/VDD: nothing fails under the pending row sca_top:ir:drop/VDD: remove the row
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M7: 2 ...: clk_inputs_branch_2_out and net11893 at 19.384 213.070 um,
                 clk_top_west_4_wire_2_out and u_wgt_ingest.g_bank[0].u_sram.macro_read_data[11] at 69.136 183.565 um
    FAIL  drc          3 of 4 items passed
            fail rule/M7.W.3: 14 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
                 at (248.66, 327.15) in sca_top, ... ; stock blocks have none
    SIGNOFF FAIL sca_top (not signed off): 22 passed; failed: crossings, routing, ir, drc, slack, electrical; open: clocks

Passed besides: lock, design, size, bench, structure, equiv, placement,
coverage, parasitics, grid, corners, gatesim, macros, power, mutants,
constrained, exceptions, sdc, rtl, levels and goals. The denser M8 and M9 grid
and the two-cut stacks pass static IR drop, and hold passes in every mode and
corner, so five rows of ``signoff/pending`` were read as fixed.

* Crossings: the ``hresetn`` entry took every reach of ``hresetn``, which is
  the register domain's synchronous reset, and failed on that domain's clock
  gates. With ``to`` naming the compute side's first stage (commit 0c9ecf0),
  ``signoff run --only crossings`` passes 7 of 7 on the same layout.
* Clock slew, the 168 clock pins of the 175 slew misses at SS, and the
  capacitance miss: the route stage's timing repair had cloned the clock gate
  of ``job_scale`` and ``job_shift``, and the clone drove 168 clock pins with
  no tree below it.
* The other seven slew misses: buffers that the ECO's slew repair put on long
  wires, each driven by a BUFx2 over the next stretch.
* M7 spacing: two signal nets beside clock wires that have a double-spacing
  rule.
* M7.W.3: the 14 edges are seven M7 pads 64 nm wide where clock nets
  (``clk_inputs_branch_3_out``, ``clk_inputs_wire_1_3_out``,
  ``clk_inputs_wire_2_2_out``, ``clk_top_north_1_wire_1_out`` and
  ``clk_top_north_1_wire_2_out``) step between M6 and M8 on short M7 stubs;
  no edit for them is made.
* Setup: the ``pop`` path from tile 0 across the die to ``u_feed``, the
  README's known long path.

The project's flat timing on the same final layout (``make
own-flat-timing-sca_top-SS own-flat-timing-sca_top-FF``) read setup +2.2 ps at
SS, with both loops single-cycle in all eight tiles and no exception, and hold
-1.0 ps at FF, from tile 1's ``drain_data[19]`` to the top's
``u_drain.accumulator[43]``, where sign-off on the tile's views read +2.0 ps
(the tile's register clocked at 324.7 ps, the top's at 388.6 ps)::

    PASS sca_top: worst setup slack 2.2 ps                       (SS)
    FAIL sca_top: worst hold slack -1.0 ps                       (FF)

Mend
----

The misses above that the ECO's repairs do not reach are edited on the ECO's
routed database by ``flow/sca_top/mend.tcl``, a stage between the ECO and the
supply stage, whose touched nets are routed again and every other wire kept.

First mend (commit 82b72c1): the cloned gate's clock net, 168 register clock
pins, got eight leaf buffers of at most 24 pins each; ten buffers took the next
drive for slew (the worst 393.5 ps at ``wire18704/A`` in the session's own
extraction); the two signal nets beside clock wires on M7 were routed again::

    mend: clock net clonenet_1__37745_ drove 168 register clock pins, now 8 leaves of at most 24
    mend: 10 drivers made stronger for slew
    mend: 18 cells new, moved or resized, 31 nets routed again

Its route took 57 minutes at 10 threads (peak 29.9 GB): 389 violations after
the first iteration, mostly M2 spacing to the rails at the register port's
clock gates, 378, 7, 2, 2 and 0 after the sixth. The Vt stage after it::

    eco before Vt swaps: func SS, worst setup -14.8 ps, worst hold -1.2 ps, alone
    eco before Vt swaps: func FF, worst setup 183.1 ps, worst hold -30.6 ps, alone
    eco after pass 3: func SS, worst setup 5.2 ps, worst hold 27.3 ps, alone
    eco after pass 3: func FF, worst setup 183.1 ps, worst hold -21.3 ps, alone
    eco vt: 61 cells changed their Vt

Setup now passes on the ``pop`` path, whose driver at ``pop_return[14]`` was
one of the ten. Functional hold at FF fails from ``job_scale`` and
``job_shift`` to ``u_drain.g_requant[2].u_requant.settings_stage``: with their
leaves the registers are clocked earlier than under the gate's 235 ps slew,
which the ECO's hold repair had counted on. Sign-off on this layout was
started and stopped, to make room for the second mend.

Second mend (commit 26127d3) repairs hold after its edits, where buffers can
still be placed and routed, and gives the trunk's non-default rule the
minimum width on M7 (0.032 um, double spacing kept) with the five trunk nets
of the M7.W.3 stubs routed again::

    mend: clock net clonenet_1__37745_ drove 168 register clock pins, now 8 leaves of at most 24
    mend: 10 drivers made stronger for slew
    [INFO RSZ-0032] Inserted 147 hold buffers.
    mend: rule clock_trunk takes 0.032 um on M7, 5 trunk nets routed again
    mend: 165 cells new, moved or resized, 289 nets routed again

Its route ended with no violation (446, 393, 5, 2, 2 and 0 after the sixth
iteration). The Vt stage after it (30 cells changed their Vt)::

    eco before Vt swaps: func SS, worst setup -14.9 ps, worst hold 27.8 ps, alone
    eco before Vt swaps: func FF, worst setup 183.3 ps, worst hold 7.7 ps, alone
    eco after pass 3: func SS, worst setup 4.9 ps, worst hold 27.4 ps, alone
    eco after pass 3: func FF, worst setup 183.3 ps, worst hold 6.1 ps, alone
    eco after pass 3: shift FF, worst setup 674.1 ps, worst hold 8.3 ps, alone

Second sign-off
---------------

``signoff run signoff/sca_top.toml --record -j 14`` on the final layout after
the second mend, at commit 26127d3 (37 minutes; excerpt)::

    FAIL  electrical   11 of 15 items passed
            fail slew/func/SS: 1 pins over; worst wire18704/A 0.3246 ns (at most 0.32)
            fail pending/slew/func/FF: nothing fails under the pending row sca_top:electrical:slew/func/FF: remove the row
    PASS  slack        36 of 36 items passed
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 93.467 ps (at most 60), u_job_ctrl.request_sync$_DFF_P_/CLK; 5 of 7735 pins over
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    figures: ... setup_slack_ns=0.004898 hold_slack_ns=0.006086 timed_endpoints=37800 ...
    SIGNOFF FAIL sca_top (not signed off): 27 passed; failed: electrical; open: clocks

Every other check passed: lock, design, size, bench, structure, crossings,
equiv, coverage, placement, gatesim, grid, parasitics, power, corners, macros,
mutants, exceptions, constrained, sdc, rtl, levels and goals. What is left:

* Slew at SS on one pin, ``wire18704/A`` at 324.6 ps (limit 320), behind
  ``wire26788``, which the mend made a BUFx4f and the Vt stage an SLVT one;
  the Vt stage read the same figure. A stronger driver or a buffer on that
  wire needs another routed edit.
* Clock slew at TT on five pins of one tree leaf,
  ``clknet_4_10_0_clk_top_north_2_tap_out`` (worst 93.5 ps at
  ``u_job_ctrl.request_sync``), whose sinks lie close together but far from
  their leaf buffer; the ECO's leaf split cuts by the sinks' spread and added
  nothing (the ECO read 97.0 ps there at SS).

The rows of ``signoff/pending`` for slew at FF are removed as sign-off asked,
and rows for slew at SS and for the leaf's clock slew stand in their place.

Own checks on the final layout after the second mend::

    PASS sca_top: worst setup slack 18.5 ps                      (flat timing, SS)
    FAIL sca_top: worst hold slack -1.0 ps                       (flat timing, FF)
         g_tile[1].u_tile/drain_data[19] to u_drain.accumulator[43]
    FAIL skew over both levels: 136.3 ps, limit 100 ps           (SS; 107.5 ps at FF)
    PASS sca_top insertion delay: 575.8 ps, limit 595 ps         (SS)
    PASS scan shift: 36 chains, longest 2436 flops
    PASS reset xcheck: 7 control outputs known from reset on, through power-up and a job of 32 result beats

The flat hold miss is a tile output wired straight into a top register (the
tile's register at 324.7 ps at FF, the top's at 388.6 ps), which sign-off on
the tile's views reads as met: nothing at the top can be swapped on it. The
own utilization check reads 53.4% (7.6% SLVT).
