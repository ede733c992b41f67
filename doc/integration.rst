Integration notes
=================

``sca_top`` is placed in the NPU as one hard block, a 2:1 rectangle of about 730 by
365 um as derived in the specification (Top floorplan), with the ISP line buffer to
its west, the NPU DMA to its north and the vector unit to its east. It routes its signals on M2 to M7,
and M8 and M9 carry its supply mesh over the whole die. Its pins, streams and
registers are given in the interface description (Kirkstone-SCA interface).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - notes
   * - ``clk``
     - 938 ps (1.066 GHz)
     - camera clock controller, at the south-west corner
     - twice the ISP's pixel clock and in phase with it
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - fabric, on the north edge
     - asynchronous to ``clk``, must run as given in Resets

The 938 ps period is 0.09 ps tighter than the exact 1.066 GHz, so the constraints
cover the real clock. The activation port sits on the pixel clock's domain in the
ISP. We time it single-cycle at ``clk``, which covers the pixel clock's two-cycle
window, and ``act_phase`` tells the block which compute cycles end on a pixel-clock
edge.

``clk`` enters on M5 at the south edge, 7.1 um from the west corner, with ``rst_n``
2 um east of it. The trunk runs from there along the south band and up the array's
middle channel, and reaches the eight tiles' clock pins through seven buffers.

Port budgets count from the mean arrival of ``clk`` (or ``hclk``) at the block's
registers, and the ISP, the DMA and the vector unit balance their trees to that
mean. The specification's limit is 595 ps from the ``clk`` pin to every register at
the slow corner, with at most 100 ps between the earliest and the latest register
over both levels. The tiles hold most of the registers, so the mean lies near the
tiles' arrival. A global route of the rebuilt top on the tile's final views put the
tiles' registers at 489.6 ps at SS and the top's at 444.5 to 588.9 ps (run record
"Top: the taps' wires in the channels, fifteen regions, and balance at global
route"). The insertion is not yet measured on a final layout, so the neighbours
should plan on about 490 ps at SS until it is. ``hclk`` has a tree of its own, whose
insertion has not been recorded.

Port budgets
------------

Each budget is the delay outside the block, at most the figure below and at least
0 ps, on every port of the interface in both directions. The constraints drive every
input from a ``BUFx2_ASAP7_75t_R`` and load every output with 10 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - budget
   * - activations
     - ``act_valid``, ``act_phase``, ``act_first``, ``act_data[127:0]`` in,
       ``act_ready`` out
     - west, along the array
     - ``clk``
     - 330 ps
   * - weights
     - ``wgt_valid``, ``wgt_first``, ``wgt_bank``, ``wgt_data[127:0]`` in,
       ``wgt_ready`` out
     - north, west end
     - ``clk``
     - 515 ps
   * - results
     - ``res_ready`` in, ``res_valid``, ``res_last``, ``res_data[127:0]`` out
     - east, along the array
     - ``clk``
     - 420 ps
   * - register port
     - ``hresetn``, ``ahb_sel``, ``ahb_addr[11:0]``, ``ahb_trans[1:0]``,
       ``ahb_write``, ``ahb_size[2:0]``, ``ahb_wdata[31:0]``, ``ahb_ready`` in,
       ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata[31:0]`` out
     - north, middle
     - ``hclk``
     - 1.0 ns
   * - interrupt
     - ``irq`` out
     - north, middle
     - ``hclk``
     - 1.0 ns

``act_ready``, ``wgt_ready`` and ``res_valid`` come from flip-flops and depend on no
input in the same cycle. ``rst_n`` is asynchronous and only has to reach the first
synchronizer stage within one compute period of the pin. The clock, reset and test
pins have half of the compute period (469 ps) outside in functional mode.

Supply
------

The block is fed from a regular bump array on M9. The bumps of one rail stand 50 um
apart in both directions, one on every fourth M9 strap of the rail, and the rows of
the two rails are offset by 25 um. Under the bumps, M9 straps every 12.5 um and M8
straps every 6.25 um spread the current to the M7 straps, which reach the tiles and
the SRAMs (specification, Power grid).

The specification's limit on static drop is 3% per rail, shared as 2.5% for the top
and 0.5% for each tile, since a tile's drop adds to the top's. The tile meets its
share at sign-off (run record "Tile: the input registers' tree scaled with the
corner, and the ECO's hold repair"). The top's last sign-off read 6.28% on VDD at a west SRAM, with an M8 and
M9 mesh four times sparser than the present one (run record "Top ECO: grid mends,
slew, shift-mode hold and clock leaves"). The present mesh has not been judged yet.
Sign-off feeds the top at the bump points that the grid stage writes
(``flow/sca_top/power_sources.toml``, five points on the M9 strap under each
16 um pad). That sign-off counted 175.5 mW for the whole block,
with the SRAMs at their estimated 4 mW (256x64) and 7 mW (256x128).

Resets
------

``rst_n`` resets the compute domain and ``hresetn`` the register port. Either may be
applied alone. What each does at the ports and registers, with its delays, is given
in the interface description (Kirkstone-SCA interface, Resets), and the minimum widths
at power-up in its Power-up section. For the neighbours this means:

* At power-up both resets must be low when the clocks start, and both clocks must run
  while they are low, for at least the minimum widths, so that the handshake flops,
  which have no reset, settle.
* After a compute reset the activation and weight ports drop beats until one with
  ``act_first`` or ``wgt_first``, and the result port starts again at a patch
  boundary. The ISP must therefore send the start of a patch, and the DMA must send
  again from its first beat every kernel group that the reset cut.
* The register port sees a compute reset as ``ENGINE_RESET`` (``STATUS`` bit 5). A
  running job is aborted, and START gets ERROR until ``ENGINE_RESET`` clears. ``hclk``
  must run while ``hresetn`` is low and from a compute reset until ``ENGINE_RESET``
  clears, and may stop at any other time.
* ``hresetn`` must be released on an ``hclk`` edge, as AMBA requires, because it is
  used without a synchronizer and timed with the register port's budget.

Test
----

Every flop is a scan flop, and the 36 chains run from ``scan_in[35:0]`` to
``scan_out[35:0]`` on the south edge.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - clock
   * - 0 to 31
     - the tiles' own, tile ``t`` chain ``c`` on port ``4t + c``, 2,425 or 2,426 flops each
     - ``clk``
   * - 32 to 34
     - the top's compute-domain flops
     - ``clk``
   * - 35
     - the top's register-domain flops
     - ``hclk``

The chains are stitched by location in the layout flow, so the RTL ties every
``scan_out`` bit low. The longest chain held 2,435 flops on the last hand-off, where
the shift simulation passed through all 36 (run record "Top ECO: grid mends, slew,
shift-mode hold and clock leaves"). The chains invert (the scan flop has only an
inverted output), so a pattern comes out complemented after an odd number of flops
in its chain.

``scan_en`` drives the scan enable of every flop and the test enable of every clock
gate, so in shift every flop takes its scan input and every clock gate is open.
``test_mode`` holds the ``rst_n`` synchronizer in bypass, so that ``rst_n`` acts on
the compute domain straight from the pin. In shift both clocks run at 100 MHz from
unrelated sources, and the tester drives and samples every port on the clock of its
domain with half of the period (5 ns) on either side of the mean arrival.

What the neighbours hold
------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - functional mode (``func``)
     - scan shift (``shift``)
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_in[35:0]``
     - 0
     - chain data
   * - ``scan_out[35:0]``
     - not sampled
     - sampled on the chain's clock
   * - ``rst_n``
     - as in Resets
     - 1, since through the bypass it would reach the ready and valid outputs in the
       same cycle
   * - ``clk``
     - 938 ps
     - 10 ns
   * - ``hclk``
     - 2.5 ns, running as given in Resets
     - 10 ns
   * - other ports
     - the budgets above
     - 5 ns outside, on the clock of their domain
