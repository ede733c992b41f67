Top: the reset rounds ECO
=========================

The frozen top (RTL of commit 62be908, layout of the flow of commit 26127d3)
cleared its reset request while both domains were in reset, so that the loop
of the reset handshake took a known value in a four-state simulation. With
``hresetn`` low during a second compute reset, that clear cut a running request
in two. The register port sampled it high, low and high and returned two
acknowledges, and the second one could close a third reset's handshake early:
the register port then missed the third reset, or withdrew a START with
``ABORTED`` that the compute side, already alive, took and ran.

Cause and fix
-------------

A reset of either domain that changes a flip-flop of a request-and-acknowledge
loop can leave an acknowledge in flight that answers the next request. Any
value forced for the four-state simulation did that somewhere: a clear of the
request under both resets (the frozen RTL), an acknowledge blocked by
``hresetn`` with a withdrawal that the compute side confirms (three variants
tried in a two-clock model, the best of which still failed 3 of 2,000 runs
under bursts of resets of both domains), or an acknowledge forced by ``hresetn``.

The ECO drops the acknowledge. The compute side's ``reset_request`` is a toggle
that the register port echoes as ``reset_ack``, as before, and after an
internal reset the compute side waits for three round trips before
``engine_alive`` rises. The first round can end on an echo from before the
reset; the second and third start after it, so the register port has sampled
``engine_alive`` low and dropped any start request before the last echo
leaves (specification, Compute reset handshake). The internal reset clears the
toggle, which gives the loop its known value, and the register side is
unchanged. ``hresetn`` no longer reaches the compute side, so its synchronizer's
two flip-flops hold the round count.

The change is ``eco/sca_top_reset_rounds.patch``, applied by make to a copy of
the RTL (``make sca_top_eco-src``). The bench test is
``eco/sca_top_reset_triple_test.patch``: ``test=pulse_start`` now ends with 64
iterations of three compute resets in quick succession, ``hresetn`` low during
the second, swept over the phases of both clocks.

Checks of the RTL
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - frozen RTL
     - ECO RTL
   * - top bench ``test=pulse_start``
     - BENCH FAIL, iterations 9 and 15
     - passes; all twelve runs pass (sign-off's bench check, 279 s)
   * - two-clock model, 200 to 800 seeds (``make own-reset-model``)
     - 7 of 200 fail
     - 800 of 800 pass; two rounds fail 5 of 200
   * - four-state check (``make own-reset-xcheck-sca_top``)
     - passes
     - passes on the patched RTL and on the ECO's synthesized netlist
   * - coverage and mutants (sign-off, ``signoff/sca_top_eco.toml``)
     - pass
     - pass: 100% of lines, 99.3% of branches; 26 of 30 and 19 of 20 caught

Layout
------

``flow/sca_top_eco/eco.tcl`` edits the frozen top's final database. It adds 16
cells for the new next-state logic, reconnects the four registers of the
handshake, renames them after the ECO's synthesis and removes the 7 cells that
only the old logic used. Two mends that sign-off of the frozen top asked for
ride along:

* The start synchronizer's two flip-flops, 55 um south of the other sinks of
  ``clknet_4_10_0_clk_top_north_2_tap_out``, get a leaf of their own
  (``eco_start_sync_leaf``, BUFx4f SLVT), driven from the leaf buffer's input,
  for the clock slew of 93.5 ps at TT.
* A repeater (``eco_repeater``, BUFx6f SLVT) halfway along the 168 um wire
  from ``wire26788`` to ``wire18704``, for the slew of 324.6 ps at SS.

The first run routed for 1 h 28 min and stopped at the supply check with the
fill's supply pins unconnected: the final database, written through DEF in
the tile-supply stage, keeps no global connection rules. Its router read 317
M1 and M2 spacings between supply rails and the pin stubs of clock nets with
the trunk's non-default rule from its third iteration to its ninth, none on a
net that the ECO touched. The second run sets the rules again and ends the
route after its third iteration (14 threads, 46 min from the start of the
session to the written database). Its route left one short on M3, between
``net20447``, to which the ECO gives a load, and the clock leaf
``clknet_1_0__leaf__37748_``. The mend stage (``flow/sca_top_eco/mend.tcl``)
routed ``net20447`` again and the short stayed where it was, so the clock
leaf's wires need routing again as well; that is not done. The written
netlist did not load at first, since each new net shared its name with the
cell that drives it; the names stage gives them a suffix.

Sign-off
--------

``signoff run signoff/sca_top_eco.toml --record`` on the final layout (flow of
commit 4fe259e, 44 min)::

    SIGNOFF FAIL sca_top_eco (not signed off): 27 passed; failed: routing, lvs, exceptions
    fail shorts: 1 shorts: clknet_1_0__leaf__37748_ to net20447 on M3 at 361.341 328.401 um
    fail paths: 2 of 19 exceptions match no path in any mode: set_max_delay at
         flow/sca_top/func.sdc:104, set_max_delay at flow/sca_top/shift.sdc:79
    figures: cells_added=20 cells_removed=9 nets_rerouted=161 setup_slack_ns=0.004899
             hold_slack_ns=0.000269 clock_slew_ps=49.2 ir_drop_pct=2.12 drc_violations=0

.. list-table::
   :header-rows: 1

   * - item
     - frozen top (flow of commit 26127d3)
     - reset rounds ECO
   * - electrical, slew at SS
     - fails, 324.6 ps at ``wire18704/A``
     - passes
   * - clocks, clock slew at TT
     - open, 93.5 ps at five pins
     - passes, worst 49.2 ps
   * - slack, setup and hold
     - +4.9 ps (SS), +6.1 ps (FF)
     - +4.9 ps (SS), +0.3 ps (FF)
   * - equivalence, crossings, frozen, DRC, IR drop
     - pass (no frozen check)
     - pass
   * - routing and LVS
     - pass
     - fail on the one short

The two ``hresetn`` bounds of the exceptions check belong to the path to the
compute side's synchronizer, which the ECO removes. The ECO's constraints patch
(``eco/sca_top_reset_rounds_constraints.patch``) drops them; ``signoff run signoff/sca_top_eco.toml --only exceptions``
with it passes (3 of 3 items, 17 exceptions, 449 s).

Own checks on the ECO's final layout: flat setup +18.5 ps (SS) with both loops
single-cycle and no exception; flat hold -1.1 ps (FF) on the tile-output path
that missed by 1.0 ps before; skew over both levels 136.3 ps at SS and 107.5 ps
at FF, insertion 575.8 ps; utilization 53.4% (SLVT 7.6%); scan shift through
all 36 chains; the four-state check passes on the ECO's RTL and final netlist.

The short, a clock leaf left open, and flat hold
------------------------------------------------

Routed again together with ``net20447`` (flow of commit e6d95c0), the clock
leaf ``clknet_1_0__leaf__37748_`` came out with no wires at all: the final
database had kept no guides for it, the incremental global route gives none to
a net that only loses its wires, and the detailed router routes only guided
nets and reports no open. ``signoff run signoff/sca_top_eco.toml --record`` on
that layout, stopped by hand after 32 minutes with DRC, routing and mutants
unfinished, had passed 22 checks (slack, clocks, electrical and exceptions among
them) and failed LVS (the short gone, the leaf open from
``u_ahb_regs.quant[43]$_DFF_P_/CLK``) and parasitics (the leaf without a
network). ``net20447``'s own
guides, kept from the ECO's global route, ran its M3 through one column of
gcells 0.57 um wide that holds the clock leaf's M3 jog at x = 361.341 um, which
is why routing it again alone met the jog again.

The stages now run eco, hold, mend, reroute, names and final:

* The hold stage (``flow/sca_top_eco/hold.tcl``) puts a BUFx2 (RVT) in front
  of each top register data pin listed in ``flow/sca_top_eco/hold_endpoints.txt``,
  which ``flow/sca_top_eco/hold_endpoints.tcl`` writes from flat timing at FF
  (the tile's netlist and SPEF in all eight instances): 39 pins under 5 ps, 38
  of them in ``u_drain.accumulator`` fed straight from a tile's drain output,
  and ``g_tile[0].tile_wload[29]``. The list came from the final layout of the
  flow of commit e6d95c0, before the stage existed. Only the new buffers move
  (at most 0.8 um); on the tile's views with placement wires the edited paths
  then read +12.6 ps of hold at FF and over 614 ps of setup at SS.
* The mend stage (``flow/sca_top_eco/mend.tcl``) takes the wires and guides off
  ``net20447`` and the clock leaf, and gives every signal net without wires (these
  two and the 78 that the hold stage cut) one guide a layer, M1 to M7, over its
  pins' box grown by one gcell; it stops if any other net lacks wires, or any
  net is left without wires after the route. A first version guided M1 to M4
  only; the tiles' pins are on M5, and its first iteration ended with 738
  violations, shorts on M2 to M7 among them; it was stopped. With M1 to M7 the
  route went from 438 violations after the first iteration to 320 after the
  third (63 min at 14 threads): the 317 rail-to-stub spacings of before and
  three M2 shorts between hold-stage nets and their neighbours.
* The reroute stage (``flow/sca_top_eco/reroute.tcl``) reads the shorts from the
  mend's DRC report and routes again, from a new guide, the net of each that the
  ECO's stages made (``eco_hold_15_d``, ``eco_hold_24_d``, ``eco_hold_30_d``).
  The reroute (54 min at 14 threads) ended with 327 router violations: one M2
  short (``eco_hold_15_d`` to ``net12328``) and new end-of-line and spacing
  marks between ``eco_hold_24_d`` and ``net15984`` and at ``eco_hold_30_d``;
  the neighbours kept their wires, so the hold nets had little room.

Own checks on the final layout of the flow of commit b92735b: flat setup
+18.5 ps (SS) with both loops single-cycle and no exception; flat hold +4.8 ps
(FF), from -1.1 ps before the hold stage; skew over both levels 136.3 ps at SS
and 107.5 ps at FF (open, as before), insertion 575.8 ps; utilization 53.4%
(SLVT 7.5%); scan shift through the tile's four chains and the top's 36; the
four-state check passes on the final netlist.

Sign-off of the flow of commit b92735b
--------------------------------------

``signoff run signoff/sca_top_eco.toml --record -j 11`` on the final layout
(58 min) ends SIGNOFF FAIL with 28 checks passed (setup +4.9 ps at SS, hold
+6.1 ps at FF, DRC on 548 of 2,738 windows clean): lock, design, size, structure, frozen, parasitics, electrical, slack (36 of
36), corners, equivalence, bench, crossings, placement, grid, constrained,
clocks, exceptions, sdc, coverage, power, gatesim, macros, IR drop, mutants,
DRC, levels and goals pass. LVS fails on one short (``eco_hold_15_d`` to ``net12328``); routing fails
on that short and on two M2 spacings and seven end-of-line marks at
``eco_hold_24_d`` (to ``net15984``) and ``eco_hold_30_d`` (to ``net19404``). The
next step is to route the neighbour of each mark again with the hold net, or to
move the three buffers, in the reroute stage.

Six rounds
----------

Three rounds were too few. With ``hresetn`` high, a first compute reset
across one ``clk`` edge, a second of five cycles right after its R + 3 and a
third across one edge twelve cycles later, the third reset's rounds ended at
16.88, 17.82 and 19.70 ns on echoes of the second reset's toggle changes,
sampled by the register port before the third reset began. ``engine_alive``
rose before the register port had seen the third reset, and the START that
it then withdrew with ``ABORTED`` reached the compute side and was taken. The
internal reset clears the toggle, so a reset can add a change to those still
in the synchronizers and ``reset_ack``, and after resets in quick succession
more than one round can end on echoes from before the last one. The two-clock
model's random resets and the bench's reset triples did not reach the case.
The bench's ``test=pulse_start`` now ends with 400 tries of three compute
resets with ``hresetn`` high: across one edge, then three to six cycles from
zero to two cycles after the first one's R + 3, then across one edge twelve
to seventeen cycles after that, with a START or a status read in every free
``hclk`` cycle, swept over the phases of both clocks. Every failing try had
its third reset 12 or 13 cycles after the first one's R + 3.

A search of every state of a model of the handshake now sets the count
(``scripts/own/reset_handshake_states.py``, ``make own-reset-states``). The
model holds both sides' registers and the six crossings; a synchronizer's first
stage may take the old value of an input that changed at the source's latest
edge, the two clocks' edges come in every order, and either domain may be reset
at any edge. Tags that are not hardware mark the register port's samples of
``engine_alive`` taken since the latest compute reset and the start request
values launched after such a sample read it low. The search fails when
``engine_alive`` rises, or a job is taken, on a start request without that tag,
and checks that every reachable state brings ``engine_alive`` high once resets
stop.

.. list-table::
   :header-rows: 1

   * - rounds
     - result
   * - 1
     - fails after 1 edge
   * - 2
     - fails after 7 edges
   * - 3 (the ECO as laid out at commit b92735b)
     - fails after 10 edges: two resets, and three rounds that end on echoes of
       toggle values from before the second
   * - 4
     - fails after 13 edges
   * - 5
     - fails after 16 edges
   * - 6
     - passes, 50,030 states, 6 s

The job control counts six rounds with the toggle and a two-bit pair count
(``reset_pairs``), so the ECO keeps the two flip-flops of the removed
``hresetn`` synchronizer and needs no new register. Its gate edits grow from
16 to 17 cells: the last round's decode becomes an AND3 of the toggle and the
pair count, and ``eco_pair_end`` (AND2 of the round step and the toggle)
advances the count. The cells' next-state functions equal the RTL's over all
64 values of their six inputs (a truth-table comparison run here, not
committed); sign-off's equivalence check has not yet seen them.

.. list-table::
   :header-rows: 1

   * - check
     - three rounds
     - six rounds
   * - state search (``make own-reset-states``)
     - fails (``make own-bad-reset-states``)
     - passes
   * - two-clock model, 800 seeds (``make own-reset-model``)
     - 800 of 800 pass
     - 800 of 800 pass; two rounds fail 5 of 200
   * - four-state check on the patched RTL
     - passes
     - passes (power-up accesses and one job)
   * - top bench, twelve runs on the patched copy (Verilator)
     - pass
     - pass
   * - top bench ``test=pulse_start``, 400 tries of three resets with ``hresetn``
       high (the run's own draw, and seeds 1 to 4)
     - fails 3 of 400 (4, 5, 6 and 4 of 400)
     - passes
   * - sign-off's function checks, ``--only lock,design,bench,coverage,mutants``
     - (CI on commit 559dd33: pass)
     - pass: bench 16 of 16 items, coverage, mutants with the same five survivors
       as the frozen top's run (49 min at three cores, on commit 8de6970)
   * - sign-off's gate runs on the synthesized netlist, ``--only gatesim`` with
       the tile's tree-stage views
     - not run
     - the synthesized netlist's 12 items pass, ``test=pulse_start`` in 16 to 18 s
       a run; the final netlist's item fails for want of a layout

Routing marks at the hold buffers
---------------------------------

The reroute stage of commit b92735b routed again only the hold-stage net of
each short and read no violation but shorts, so the neighbours kept their
wires and the router left one short and nine spacing and end-of-line marks
at them, which sign-off's LVS and routing checks failed. The mend and reroute
stages now share ``flow/sca_top_eco/markers.tcl``, which reads every violation
of a router report. A violation between signal nets sends all its nets, the
neighbour too, to be routed again inside one guide a layer over its pins'
box; one with a supply net sends only its nets that the ECO's stages made or
connected, since the 317 spacings between the rails and the trunk's clock
stubs were on the frozen top as well. The mend reads the ECO route's report
in place of the two nets that it named before, and the reroute reads the
mend's, routes with two more iterations and stops if its own report still
holds a violation on a signal net. The reading was tried on the tile ECO's
report after its fourth iteration in this run's build: 9 violations (two
metal spacings and one end-of-line keep-out to VSS on nets that no ECO cell
touches, and six rechecks on one net) gave one net to route again and three
violations left.

Not run: the build folder of this run was empty, so the frozen top, which the
ECO edits, is built again from its flow first, and the ECO's stages, the
reroute and sign-off have not run on the six-round ECO. The last finished
layout is that of the flow of commit b92735b, with three rounds.
