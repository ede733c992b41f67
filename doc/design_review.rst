Design review
=============

The architecture was reviewed before design work, against the requirements alone,
by working concrete cases through it. Each finding below has its failing case, the
fix now in the specification, and the test or run that covers it.

Rows 1 to 14 are the findings of the plan's review (Kirkstone-SCA design review) in
its order: rows 1 to 5 from its section Ordinary operation, rows 6 to 11 from Limits,
errors and mode changes, and rows 12 to 14 from Budgets. Row 5 was raised under
Budgets as well and is listed once. Rows 15 to 18 were worked through later against
the specification, and row 16 showed no fault.

Bench runs are named as the sign-off tool names them (``test=NAME``). The top bench is
``tb/sca_top_tb.sv`` and the tile bench ``tb/sca_tile_tb.sv``. Sign-off's ``gatesim``
check runs every bench run again on the synthesized and final netlists, and
``own-reset-xcheck`` is the project's four-state reset check in
``flow/own_checks.mk``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Two requantizers drain 512 values in 256 cycles while an 8-channel patch at the
       target rate ends in 192, so the copy overwrote 128 unread shadow values.
     - serious
     - Eight requantizers, one per output channel, so a patch drains in 64 cycles. A
       fence product is granted only into a shadow that has been read.
     - top bench ``test=layers`` (both seeds run jobs of 3, 8 and 28 input channels,
       bit-exact), top bench ``test=workload`` (its figure), tile bench
       ``test=shadow_full``
   * - 2
     - A global patch fence leaves half of the banks idle for 3 to 6 cycles a patch.
     - moderate
     - A fence product a bank, with patch parity on every product.
     - tile bench ``test=fence``, cycle model (run record "Cycle model: dispatch policy and queue depth")
   * - 3
     - The credit loop of about six cycles used up a 6-entry queue.
     - moderate
     - Queue depth from the cycle model with the RTL's latencies.
     - cycle model (run record "Cycle model: dispatch policy and queue depth"), top
       bench ``test=workload``
   * - 4
     - One tap-weight set a push cycle paired the tail of channel 0 with channel 1's
       weights.
     - moderate
     - A set-select bit in each activation slot, and a set reloaded only after its
       last record.
     - top bench ``test=layers`` and ``test=backpressure`` (random nonzero counts a
       channel, bit-exact)
   * - 5
     - 20 lanes need 94% bank occupancy against the 77% the crossbar reached.
     - serious
     - ``LANES`` within 12 to 16, chosen by the trial synthesis and the cycle model.
     - trial synthesis (run record "Trial synthesis of the tile"), cycle model
   * - 6
     - Yosys ``clockgate`` drops a flop's synchronous reset when its enable is low,
       so an accumulator kept its value through reset.
     - serious
     - Synchronous resets are unmapped before ``clockgate``, so each gated group's
       enable includes its reset, and synthesis stops if a flop with both reaches it.
     - top bench ``test=compute_reset`` (a fresh job after a reset over nonzero
       accumulators) and ``test=fabric_reset`` (programmed registers read 0 after
       ``hresetn``), tile bench ``test=reset``, all three also on the netlists in
       ``gatesim``, ``own-reset-xcheck`` on the netlists, and the synthesis script's stop
   * - 7
     - A synchronizer on ``hresetn`` lost the first AHB transfer after reset.
     - serious
     - ``hresetn`` used as delivered and timed as a synchronous input.
     - top bench ``test=fabric_reset`` (write and read in the first cycle after
       ``hresetn`` rises), and the power-up reset at the start of every top bench test
       (a status read, a START and a write in the first cycles after ``hresetn``)
   * - 8
     - ``hresetn`` alone cleared a scale under a running job, and ``rst_n`` alone left
       START pending.
     - serious
     - START copies the whole configuration into the compute domain, each domain's
       reset state crosses to the other, and both single-domain resets have
       specified outcomes.
     - top bench ``test=fabric_reset`` and ``test=compute_reset``
   * - 9
     - Busy, returned through synchronizers, read idle for 7.5 ns after START.
     - serious
     - ``BUSY`` is set by the START write in the ``hclk`` domain. The channel check is
       made there too, and writes while busy get ERROR.
     - top bench ``test=registers`` (status read right after START, refused
       29-channel layer)
   * - 10
     - ``act_ready`` from a synchronously reset flop was high in the first internal
       reset cycle, and the beat was lost.
     - moderate
     - Ready outputs and ``res_valid`` are gated with the synchronized reset.
     - top bench ``test=compute_reset``
   * - 11
     - A reset after beat 41 of a 100-beat halo shifted every later halo.
     - moderate
     - ``act_first``, ``wgt_first`` and ``res_last``, and the ingest drops beats until a
       first beat.
     - top bench ``test=compute_reset`` (reset in mid-halo) and ``test=restart``
       (halos cut short by a new first beat)
   * - 12
     - A 256x128 macro turned by 90 degrees is 84 um deep against a 38 um band, and
       its M4 stripes run parallel to the M5 straps.
     - serious
     - Every macro upright, the weight macros in the west band's inner column.
     - floorplan check in CI (``scripts/check_floorplan.tcl``, item orientation),
       sign-off's ``macros`` and ``grid`` checks
   * - 13
     - The throughput of eight patches read 66% with one-off ingest and drain counted,
       against 76.5% in steady state.
     - moderate
     - A stated steady-state window of at least 16 patches.
     - top bench ``test=workload``
   * - 14
     - The pipeline alone gave about 6,600 flip-flops a tile, 7,900 with deeper queues,
       against 6,000 planned.
     - moderate
     - Sizes and outlines recomputed, then replaced by the trial synthesis.
     - trial synthesis (run records "Trial synthesis of the tile" and "Trial synthesis
       of the top level")
   * - 15
     - A product of bank ``b`` written to another lane can still be queued when the
       fence of ``b`` passes in lane ``b``. It then waits forever for the old parity, and
       its lane stalls every bank behind it.
     - serious
     - The feed writes every product of bank ``b`` to lane ``b`` only, and a bank grants
       only products of its own parity. The tile bench writes next-patch products to
       other lanes on purpose, to check that they wait for the copy. The top bench
       cannot see the push records, because it may not reach inside the design.
     - tile bench ``test=fence`` (next-patch products ahead of the fence of every bank),
       top bench ``test=layers`` (patches that load 4 or 9 of the 16 banks)
   * - 16
     - A patch whose halo is all zero, or whose last activations are all zero, sends
       fences that no product precedes. A bank that copied only after a product would
       leave the drain waiting.
     - none
     - None needed. The fence product alone makes the bank copy, and a bank with no
       product copies zeros.
     - top bench ``test=layers`` (all-zero patches, a zero end of halo, a job that ends
       on two all-zero patches), tile bench ``test=fence`` (fences with empty banks)
   * - 17
     - A ``rst_n`` pulse across one or two ``clk`` edges gives an internal reset shorter
       than an ``hclk`` period. The register port missed it at some phases of the two
       clocks and reported the lost job as done, with ``ABORTED`` clear.
     - serious
     - The compute side stays in reset for six round trips of a toggle that the
       register port echoes, so ``ENGINE_RESET`` is set for at least one ``hclk`` cycle
       and a withdrawn START is never taken, whatever the other resets do. Rounds can
       end on echoes from before a reset, and six is the fewest count for which a
       search of every state of a model of the handshake finds no violation.
       ``rst_n`` has no minimum width beyond one ``clk`` period.
     - top bench ``test=compute_reset`` seed 2 (pulses across one and two edges, each at
       four phases of ``hclk``), ``test=pulse_start`` (three resets in quick succession
       with ``hresetn`` during the second, and three with ``hresetn`` high and the third
       twelve to seventeen cycles after the first one's R + 3, swept over the phases
       of both clocks), ``make own-reset-states``
   * - 18
     - ``hresetn`` at the ``hclk`` edge after the data phase of START cleared the request
       and the configuration before the compute side had taken them. At some phases of
       the two clocks the job never ran, and a second START was accepted.
     - serious
     - START captures a snapshot of the configuration, and neither the request nor the
       snapshot is reset by ``hresetn``. CONTROL gets ERROR until the job has completed,
       and its completion is not reported.
     - top bench ``test=fabric_reset`` seed 2 (``hresetn`` at the first, second and
       third ``hclk`` edge after the data phase of START, the first at three phases of
       ``clk``)
