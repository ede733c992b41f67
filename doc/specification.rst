Kirkstone-SCA specification
===========================

Kirkstone-SCA is the activation-sparse convolution array of the NPU. It computes 3x3
INT8 convolutions for eight output channels at a time over an 8x8 patch of output
pixels, and skips the zero activations that ReLU leaves in its input. It is built in
ASAP7 as one hardened tile, ``sca_tile``, placed eight times, and a top level,
``sca_top``, that holds the eight SRAM macros and the shared logic. Each tile owns one
output channel of the patch. The pins, streams and registers are given in the
interface description (Kirkstone-SCA interface); this page describes how the design
produces them.

The bit-exact reference is ``model/sca_model.py``, and ``model/sca_cycle.py`` is the
cycle model of compaction, dispatch, lane queues, arbitration, fences and drain.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - name
     - value
     - where
   * - ``LANES``
     - 16
     - lanes a tile, in ``rtl/sca_pkg.sv``
   * - ``BANKS``
     - 16
     - accumulator banks a tile, four pixels each
   * - ``QUEUE_DEPTH``
     - 11
     - entries a lane queue, besides head and product registers
   * - accumulator
     - 24 bits
     - two's complement
   * - input channels
     - 1 to 28
     - 28 x 9 x 2^14 fits in 24 bits
   * - peak
     - ``8 * LANES`` = 128
     - accumulations a cycle; the target is three quarters (96)

Data flow
---------

#. Ingest. The activation port writes the halo of a patch into one half of the
   activation buffer while the compaction reads the other half. The weight port
   writes kernel groups into the two weight banks.
#. Compaction reads one 64-bit word (eight activations of one channel) a cycle from the
   full half, drops the zeros, and queues the rest with their halo position.
#. Dispatch takes up to three activations a cycle, expands each into its in-patch
   taps (up to nine) and chooses a lane and a write port for every product. It sends
   one push record a cycle to all eight tiles. The weight loader reads the nine taps
   of each channel from the weight bank and loads them into one of each tile's two
   tap-weight sets ahead of use.
#. Each tile pairs every product with its own weight, queues it, multiplies it, and
   accumulates it in the bank of its pixel.
#. Drain. When every bank of every tile has copied a patch into its shadow, the drain
   reads the 64 pixels of the eight tiles together, one pixel a cycle, through eight
   requantizers, and writes the results into the result buffer.
#. The result port sends the buffer's contents, 32 beats a patch.

Tile pipeline
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - registers
   * - push
     - boundary registers of the push record, the weight load and the drain read
   * - tap weights
     - two sets of nine 8-bit weights
   * - lane queue
     - ``QUEUE_DEPTH`` entries ``{act, weight, pixel, last, parity}``; two writes and one read a cycle
   * - head ``H``
     - the entry at the head of the queue
   * - product ``P``
     - 16-bit signed product, pixel, last, parity; requests its bank
   * - bank input ``B``
     - product, address within the bank, last; one per bank, written by the crossbar
   * - accumulators
     - 16 banks x 4 pixels x 24 bits
   * - shadows
     - a copy of the 64 accumulators, with a full flag a bank

Banks interleave by pixel: bank ``{y[1:0], x[1:0]}`` and address ``{y[2], x[2]}``. The
nine products of one activation fall in nine different banks.

Two loops are single-cycle by design:

* Request, grant and pop. ``P``'s bank field goes through its bank's round-robin
  arbiter, and the grant enables ``P``, ``H`` and the queue read of that lane in the same
  cycle. A lane whose ``P`` is empty always loads.
* Accumulate. ``B`` reads its pixel's accumulator, adds the sign-extended product and
  writes it back in one cycle, so products for one pixel can issue back to back.

Every tile sees the same push records and makes the same grants, so the eight tiles
run in lockstep. The top uses the AND of the eight tiles' ``pop`` bits for each lane
and of their ``shadow_ready`` outputs, which is the same as any one of them.

Patch fence
~~~~~~~~~~~

The dispatcher sends a fence record after the last activation of a patch. It puts a
zero product marked ``last`` into lane ``b`` for each bank ``b``. The dispatcher sends every
product of bank ``b`` to lane ``b`` and never to another lane, and a lane queue is first
in, first out, so when a bank accumulates its fence product it has accumulated every
product of the patch. Products carry the patch parity, and a bank grants only products
of its own parity, so a product of the next patch that reaches the bank's arbiter
early waits until the bank has copied. A fence product is granted only when the
bank's shadow is free, so a bank copies only into a shadow that has been read.

The tile itself accepts any lane for any bank, and its arbiters and crossbar resolve
contention as described above. A product sent to another lane than its bank's could
still be queued when the bank's fence passes, and would then wait forever for the
old parity, so the feed must not do that. The cycle model showed that such spilling
also lowers throughput (run record "Cycle model: dispatch policy and queue depth").

Top-level units
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - files
     - contents
   * - register port
     - ``sca_ahb_regs.sv``
     - AHB-Lite slave, register file, configuration snapshot, register side of the start
       and reset handshakes, ``irq``
   * - resets and crossings
     - ``sca_reset_sync.sv``, ``sca_sync.sv``
     - ``rst_n`` synchronizer with test bypass, two-flop synchronizers
   * - job control
     - ``sca_job_ctrl.sv``
     - compute-side copy of the configuration, job active state, completion, compute
       side of the reset handshake
   * - activation ingest and buffer
     - ``sca_act_ingest.sv``
     - four ``sca_sram_256x64`` as two halves, written from the activation port
   * - weight ingest and buffer
     - ``sca_wgt_ingest.sv``
     - two ``sca_sram_256x128`` weight banks, written from the weight port
   * - feed
     - ``sca_feed.sv``, ``sca_compaction.sv``, ``sca_dispatch.sv``, ``sca_weight_loader.sv``
     - compaction, dispatch, credits, tap-weight loads and the push record register
   * - drain and requantizers
     - ``sca_drain.sv``, ``sca_requant.sv``
     - shadow reads, eight requantizers, packing into result words
   * - result buffer and port
     - ``sca_result_buffer.sv``
     - two ``sca_sram_256x64`` as a ring of 256 beats, and the result port
   * - top
     - ``sca_top.sv``
     - the units above, north and south copies of the tile buses, eight ``sca_tile``

Buffer layouts
~~~~~~~~~~~~~~

Every SRAM is single-ported, and each wrapper registers the macro's inputs and its
read data, so a read asked for in cycle ``t`` returns its data in cycle ``t + 3``.

* Activation buffer. Half ``h`` is macros ``2h`` and ``2h + 1``. Beat ``k`` (0 to 6) of
  channel ``c`` is written in one cycle as word ``2k`` (bytes 0 to 7) to macro ``2h`` and
  word ``2k + 1`` (bytes 8 to 15) to macro ``2h + 1``, both at address ``8c + k``. The
  compaction reads word ``w`` (0 to 12) of channel ``c`` from macro ``2h + (w mod 2)`` at
  address ``8c + w / 2``. Patches go to halves 0, 1, 0, 1 from the start of each job.
  The ingest writes only a free half, and the feed reads only a full one, so no macro
  is written and read in one cycle.
* Weight banks. Bank ``b`` is one ``sca_sram_256x128``. Beat ``5c + k`` of a kernel group
  is written at address ``8c + k``. The weight loader reads the same addresses. The
  weight port holds beats for the bank that a running job reads, so a job's reads
  never meet a write. Outside a job they can: after every compute reset the loader
  reads up to ten words from job registers without reset, and as a job starts it
  issues one or two reads that it throws away. A weight beat written to that bank in
  the same cycle is written, and the read returns no new word. Those words only reach
  tap-weight sets that every job loads again before use, so no result changes.
* Result buffer. Even pixels are in one macro and odd pixels in the other, as 64-bit
  words of eight channels, and result beat ``k`` of a patch is the two words at one
  address of the ring. The drain writes both macros in the same cycle, once every two
  cycles, and the result port reads both in the cycles between. The drain starts a
  patch only when the ring has 32 free beats.

Feed interface
~~~~~~~~~~~~~~

The feed (``sca_feed``) sits between the buffers and the tiles. Its ports:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - compute clock and internal synchronous reset
   * - ``job_start``
     - in
     - one-cycle pulse that starts a job with the configuration below
   * - ``job_channels[4:0]``, ``job_patches[15:0]``
     - in
     - the job's input channels and patches, stable during the job
   * - ``act_full[1:0]``
     - in
     - half ``h`` holds a complete patch that the feed has not released
   * - ``act_release``, ``act_release_half``
     - out
     - one-cycle pulse: the feed has read all it needs of that half
   * - ``act_read``, ``act_read_half``, ``act_read_addr[7:0]``, ``act_read_macro``
     - out
     - read of one activation word (address ``8c + w / 2``, macro ``w mod 2``)
   * - ``act_read_data[63:0]``
     - in
     - data of the read made three cycles before
   * - ``wgt_read``, ``wgt_read_addr[7:0]``
     - out
     - read of one weight word of the job's bank
   * - ``wgt_read_data[127:0]``
     - in
     - data of the read made four cycles before
   * - ``push_*``
     - out
     - the push record, registered, with the tile interface's names and widths
   * - ``wload_valid``, ``wload_set``, ``wload_pair[2:0]``
     - out
     - the tap-weight load, registered, common to all tiles
   * - ``wload_data[127:0]``
     - out
     - the weight word; tile ``o`` takes bytes ``o`` and ``8 + o``
   * - ``tile_pop[8*LANES-1:0]``
     - in
     - ``pop`` of tile ``o`` at ``[LANES*o +: LANES]``, straight from the tiles
   * - ``patches_sent[15:0]``
     - out
     - fence records sent in the job

The top adds one register stage between the feed's push and load outputs and each
of two copies, north for tiles 0 to 3 and south for tiles 4 to 7, so a record leaves
the feed in cycle ``t`` and is at the tile pins in cycle ``t + 1``. The drain unit waits
for the AND of the tiles' ``shadow_ready``, reads the 64 pixels, and writes the result
buffer.

Resets and crossings
--------------------

Every flip-flop with a reset has a synchronous one, because the scan flop ``SDFHx1``
has no reset pin. Where a clock gate serves a register group its reset acts through
the gate: the RTL writes the group's enable as (enable or reset).

* ``rst_n`` passes a two-flop synchronizer and a third stage, bypassed in ``test_mode``.
  The third stage is a flop for each unit (the job control, the two ingest ports, the
  feed, the drain, the result buffer and each row of tiles), placed beside it, and
  gives that unit's internal reset. The port registers of ``act_ready``, ``wgt_ready``, ``res_valid`` and
  ``res_last`` load from the second stage as well, so each port falls from its own
  register in the first cycle of the internal reset, with no gate after the
  register. (A gate after the register, between the synchronizer and three edges
  of the die, missed the output budget by 255 ps after placement.)
* The tiles' reset passes two more registers than the drain's (the north or south copy
  and the tile's pin register), so after an internal reset of one or two cycles the
  tiles' ``shadow_ready`` can still show a shadow filled before the reset. The drain
  therefore loads the four-cycle wait that follows every ``drain_last`` in every cycle
  of its internal reset as well, and after a compute reset of any length no result
  is offered until a new job has results. The feed's credit counters, the only other
  reader of a tile output (``pop``), are cleared at every job start, which the reset
  handshake keeps far behind the tiles' reset.
* The weight port decides ``wgt_ready`` from copies of ``job_active`` and ``start_now``
  registered beside it. The first cycle of an internal reset can still show a job or
  its start, so the internal reset clears both copies, and ``wgt_ready`` is high from
  the second cycle out of reset after a reset of any length.
* ``hresetn`` is released on an ``hclk`` edge, as AMBA requires, so the register port
  uses it without a synchronizer and it is timed as a synchronous input. A
  synchronizer there would drop the first transfer after reset while
  ``ahb_readyout`` reports it as done.
* START and completion use a four-phase handshake. An accepted START raises
  ``start_request``, and at that edge a snapshot of the configuration registers stops
  following them. The compute side, when it sees the synchronized request while it is
  idle and out of reset, copies the snapshot and raises ``job_active``. The register
  port drops the request when it sees ``job_active``, or when it sees the compute side
  in reset. The compute side drops ``job_active`` when the job is complete and the
  request is low, and the register port then clears ``BUSY`` and sets ``DONE``. The
  snapshot's bits are qualified by the synchronized request and never change while it
  is high.
* ``start_request`` and the snapshot are not reset by ``hresetn``, so that a START just
  before ``hresetn`` is either taken whole or withdrawn by a compute reset, and never
  copied half cleared. ``BUSY`` is cleared, so the job's completion is not reported, and
  CONTROL writes get ERROR while the request is outstanding, so a START after
  ``hresetn`` waits until the old job has completed. The snapshot follows the
  registers whenever no request is outstanding, which gives it a known value after
  ``hresetn`` without a reset of its own.
* The engine's ``job_active`` and ``engine_alive`` fall in the same ``clk`` edge at a
  compute reset and may be seen one ``hclk`` cycle apart. Completion waits one more
  cycle on ``job_active``, so that a compute reset is always seen as an abort.

Compute reset handshake
~~~~~~~~~~~~~~~~~~~~~~~

The register port must see every internal reset of the compute domain, however short,
at any ratio of the two clocks, and a START that the compute side has not taken must
be withdrawn. A level crossing alone does not do that, because a reset of one or two
``clk`` cycles can fall between two ``hclk`` edges. The compute side therefore stays in
reset until the register port has sampled it, and it measures that with the register
port's own clock:

* ``reset_request`` is a toggle in the compute domain, and the register port loads
  ``reset_ack`` from its synchronized copy. One round is a change of the toggle and
  the change of ``reset_ack`` that answers it.
* The internal reset clears ``engine_alive``, ``reset_request`` and the pair count.
  From the end of the internal reset, the compute side toggles ``reset_request``
  whenever the synchronized ``reset_ack`` equals it, and ``engine_alive`` rises at
  the end of the sixth round. The toggle counts the rounds of a pair and a two-bit
  count the pairs. The compute side takes no job while ``engine_alive`` is low.
* The register port takes the compute side as in reset (``ENGINE_RESET``) while its
  synchronized ``engine_alive`` is low, and drops a start request on ``ENGINE_RESET``.

A round ends whenever the echo equals the toggle, so a round can end on an echo
that left the register port before the reset. The internal reset clears the toggle,
and that clear can add a change to the ones still on their way through the two
synchronizers and ``reset_ack``. After resets that follow each other closely, the
first rounds after the last reset can therefore end on echoes of changes made before
it.

The number of rounds comes from a search of every state of a model of this
handshake (``make own-reset-states``). The model has both sides' registers, the six
crossings with a first stage that may take the old value of an input that changed
at the source's latest edge, every order of the two clocks' edges and a reset of
either domain at any edge. In every state it reaches, ``engine_alive`` rises only
when the compute side's synchronized start request was launched after the register
port had sampled ``engine_alive`` low since the latest reset, which is the edge in
which it drops the request. With five rounds or fewer the search finds a violation,
and with six none in 50,030 states. ``ENGINE_RESET`` is therefore set for at least one
``hclk`` cycle after every internal reset, and a START that the register port
withdraws is never taken. Nothing in the loop is acknowledged or cleared by the
register port, and ``hresetn`` leaves it alone.

A START whose data phase meets ``ENGINE_RESET`` sets ``ABORTED`` and raises no request.
Such a request could otherwise reach the compute side after ``engine_alive`` has risen.

The start request, ``reset_ack`` and the synchronizers have no reset. They settle
during the power-up reset, whose length is given in the interface description
(Kirkstone-SCA interface, Power-up). The internal reset clears ``reset_request``, and
``reset_ack`` follows it, so in a four-state simulation the loop is known a few cycles
after the internal reset begins.

The throughput window
---------------------

The workload run is a 3x3 layer of 16 input channels with half of the activations
zero at random, in a job of 20 patches or more. Weights are loaded before START, the
activation port is offered a beat in every cycle with ``act_phase`` high (every other
cycle), and ``res_ready`` stays high. Patches are numbered from 0 and ``N`` is the
job's patch count. The window opens in the cycle in which the first result beat of
patch 2 is transferred and closes in the cycle in which the first result beat of
patch ``N - 2`` is transferred, so it holds the accumulation of patches 3 to ``N - 2``
(at least 16) and leaves out the first patches' ingest and the last patches' drain.
``FIGURE accumulations_per_cycle`` is the number of products with a nonzero activation
in those patches, over all eight output channels, divided by the window's length in
cycles. ``FIGURE lanes`` is ``LANES``. The bench counts the products from the
activations that it sends, so it needs nothing from inside the design.

Physical design
---------------

Both levels are laid out by the project's own OpenROAD stages after synthesis
(``flow/``). The layout adds no function. What the design computes is defined by the
bit-exact model (``model/sca_model.py``), and how many accumulations it sustains a
cycle by the cycle model (``model/sca_cycle.py``). Both stay the reference as long as
the layout meets the 938 ps clock with both loops single-cycle in all eight tiles.

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply layers
     - utilization target
     - outline goal
     - static IR drop
   * - ``sca_tile``
     - M2 to M6
     - M1 and M2 rails, M5 and M6 straps (pins on M6)
     - 54%
     - 15,900 um2
     - 0.5%
   * - ``sca_top``
     - M2 to M7
     - M1 and M2 rails, M7 straps, M8 and M9 mesh (pins on M9)
     - 53%
     - 274,000 um2
     - 2.5%

Utilization counts cells, taps, macros and tiles over the core on the final layout,
without fill and decap. Both levels are held to their target within one point either
way (tile 53.0 to 55.0%, top 52.0 to 54.0%). Below that band the outline is too large
for the content, and above it the growth that sized the outline was too small. The
floorplan stage sizes each outline from the scan netlist, so each level carries a
growth factor from its scan netlist to its final layout.

The sizes below are derived from the flow's settings and from measured figures. A
measured figure names the run record that made it. The rebuilt top has not yet
reached a final layout, and its figures are marked where that matters.

Tile floorplan
~~~~~~~~~~~~~~

The tile is a square, sized from its scan netlist:

* The scan netlist's cells take 7,705 um2. The tile signed off at commit d13a78a grew
  6% from its scan netlist to its final layout (8,180 um2 with taps), so we allow a
  growth of 1.06.
* The core then needs 7,705 x 1.06 / 0.54 = 15,125 um2, a side of 122.98 um.
* With 1.08 um of core margin on each side the die needs 125.14 um, which is rounded
  up to a step of 2.16 um (a whole number of sites, M5 tracks and row pairs). That
  gives 58 steps, 125.28 um.

The die is 15,695 um2, 205 um2 (1.3%) under the outline goal, and its core is
123.12 um square (15,159 um2). The next step, 127.44 um, would give 16,241 um2 and
break the goal, so the tile's content must stay inside this outline. Its band of
53 to 55% allows 8,034 to 8,337 um2 on the final layout. The signed-off layout holds
54.2% of the core (run record "Tile: the input registers' tree scaled with the corner,
and the ECO's hold repair").

The clock pin is in the middle of the south edge on M5, which faces the array's
middle channel, where the top's trunk runs. Every other pin is on the north edge on
M5, which faces the top's band. The push and weight-load inputs sit in the middle,
with the lane write fields on either side in lane order, the pop outputs beside
them, the drain port at the west end and the scan pins at the two ends. The 361
pins stand four M5 tracks (0.192 um) apart over 69.5 um of the 125.28 um edge.

Top floorplan
~~~~~~~~~~~~~

The top's content is the eight tiles, the eight SRAM macros and its own cells:

.. list-table::
   :header-rows: 1

   * - content
     - area
     - derivation
   * - eight tiles
     - 125,560 um2
     - 8 x 15,695 um2
   * - eight SRAM macros
     - 7,022 um2
     - 145,908 um2 of tiles and macros with the earlier 131.76 um tile, less eight
       such tiles (run record "Placement of both levels")
   * - the top's cells and taps
     - about 8,900 um2
     - 53.4% of the 289,864 um2 core, less 145,908 um2 of tiles and macros, on the last
       final layout (run record "Top ECO: grid mends, slew, shift-mode hold and clock
       leaves")
   * - total
     - about 141,500 um2
     -

At 53% this asks for a die of about 267,000 um2, and a 2:1 rectangle of that area,
rounded to steps of 0.432 um across (sites and M5 tracks) and 0.54 um up (row pairs),
is about 730 by 365 um. The floorplan stage divides by the die area, and the core
lies 1.08 um inside the die, so utilization over the core comes out about half a
point above the target (53.4% on the last final layout, sized the same way). The
outline leaves about 7,300 um2 (2.7%) to the goal. Held to 53% of a 274,000 um2 die,
the top's cells and taps could reach about 12,600 um2, about 40% more than on the
last final layout.

The floorplan stage makes the same sum from the scan netlist, with a growth of 1.40
for the top's cells, because timing-driven placement adds about a quarter in repair
buffers and the clock tree and hold buffers come on top. The last final layout (hand-off of
commit d2c0241) was built on the earlier 131.76 um tile, and its die of
292,337 um2 is over the goal (run record "Top ECO: grid mends, slew, shift-mode hold
and clock leaves"). The rebuilt top's outline and utilization are not yet
measured on a final layout.

The tiles' pitch is the tile plus a channel of 10 um, rounded down to whole sites
across and whole rows up, so the channels are 9.94 um between columns and 9.99 um
between rows. The array is then 3 x 135.22 + 125.28 = 530.9 um wide and
135.27 + 125.28 = 260.6 um high. It is centred in the die, which leaves bands of
about 100 um west and east and about 52 um north and south. The floors in the
floorplan settings (70 um for the west and east bands, 36 um for the north and south
bands) would need a die of only 670.9 by 335.5 um, so the utilization target sets the
outline.

Tiles 0 to 3 form the north row with their signal pins facing the north band, and
tiles 4 to 7 are mirrored (MX) in the south row with their pins facing the south
band. Their clock pins face the middle horizontal channel in pairs. That channel
carries the trunk and power, and a soft blockage keeps the global placer out of it.
The channels between the columns stay open for repeaters, since nets that cross the
array between the bands have no other place for them.

Every macro stands upright (R0 or MY) with its pins facing the logic, behind a
keep-out of 2.16 um. The four activation macros form a column flush with the west
core edge, the two weight banks a second column 22.03 um east of it (rows for the
activation macros' pin logic and hold buffers), and the two result macros a column
flush with the east core edge. Macros in a column stand 5.4 um apart, and each column
is centred on the die's height.

The activation port's pins are on the west edge and the result port's on the east
edge, both within the array's height. The weight port's pins are on the north edge
from the west corner to 60 um past the array's west end, and the register port's in a
span of 120 um in the middle of the north edge. The test pins are on the south edge
within the array's width, and ``clk`` and ``rst_n`` at its west end, 7.1 and 9.1 um
from the west edge. Pins are on M5 on the north and south edges and on M6 on the west
and east edges, above the SRAMs' M4 obstructions. The first two stages of the
``rst_n`` synchronizer are held where the middle horizontal channel crosses the
channel between the first and second columns, which is nearest to the port registers
at three edges and to the units' third stages.

Clocks
~~~~~~

The tile's tree is built by the tree builder on M4 to M6 with SLVT buffers
(``BUFx4``, ``BUFx8``, ``BUFx12f``) and the SLVT ``ICGx3`` as clock gate, from the clock
pin in the middle of the south edge. The registers that capture the tile's inputs
hang on a small tree of their own from the pin, with a repeater every 25 um, delayed
at its root until they are clocked 25 ps ahead of the registers' mean at SS. The scan
chains are stitched again after the tree, grouped by leaf, so that neighbours in a
chain share their clock. On the signed-off tile the registers come 125.4 ps after the
pin at SS in its final view, the skew is 40.4 ps at SS (26.3 ps at FF), and the
input registers led the mean by 22.8 ps at SS and 14.5 ps at FF at the tree stage
(run record "Tile: the input registers' tree scaled with the corner, and the ECO's
hold repair").

The top's budget follows from the insertion limit of 595 ps from the ``clk`` pin to
every register at SS, and the skew limit of 100 ps over the registers of both levels:

* The tile's registers come 125.4 ps after its pin, so the eight tile pins must be
  reached by 595 - 125.4 = 469.6 ps.
* The top's registers are balanced to the tiles' registers, and both sets must fit in
  one window of 100 ps that ends by 595 ps.
* The earlier top builds balanced to the tile's tree-stage view, which put its
  registers 177.4 ps behind the pin. The final view is 52 ps shorter, so the top's
  tree and routing are built on the tile's final views.

At the top, ``clk`` enters at the south-west corner. The trunk
(``flow/sca_top/clock_trunk.tcl``) runs east along the south band to the middle
vertical channel, up it to the centre of the array in the middle horizontal channel,
and from there west and east along that channel. The tiles' clock pins face this
channel in pairs, one of each row at the same x, so each half splits at its middle
and each leaf drives the two pins of one column. On the outline above the legs are:

.. list-table::
   :header-rows: 1

   * - leg
     - length
     - layer
     - buffers at its end
   * - pin to the root, 16 um below the south row
     - about 47 um
     -
     - root
   * - root east to below the middle channel
     - about 348 um
     - M6
     - two repeaters on the way, then the corner
   * - up the middle vertical channel
     - about 146 um
     - M7
     - centre
   * - west or east along the middle horizontal channel
     - about 135 um
     - M6
     - split
   * - split to a column
     - about 68 um
     - M6
     - leaf, driving one pin of each row about 5 um away

Every tile pin is reached through the same seven SLVT ``BUFx16f`` and about 750 um of
wire (745 um on the placement that the trunk trial used). With the pins on the bands'
side of the tiles, as in the first builds, the far tiles lay about 930 um from the
port.

The trunk's stage is derived from the platform's RC table and the slow-corner tables
of the SLVT ``BUFx16f``. A stage is the buffer's delay into the wire and the next
buffer's input, plus the wire's own Elmore delay:

.. list-table::
   :header-rows: 1

   * - layer, width
     - ohm/um
     - fF/um
     - 90 um stage
     - 160 um stage
     - best per 100 um
   * - M5, 24 nm
     - 19.3
     - 0.172
     - 45 ps
     - 86 ps
     - 50 ps at 100 um
   * - M6, 32 nm
     - 11.9
     - 0.176
     - 37 ps
     - 66 ps
     - 40 ps at 120 um
   * - M7, 64 nm
     - 6.3
     - 0.169
     - 30 ps
     - 47 ps
     - 29 ps at 160 um

The first build measured about 45 ps a stage on 90 um stages on M5, which the table
reproduces. On M6 and M7 the delay per um stays within 5% of its least from 120 to
200 um, so the trunk places a buffer at most every 160 um. Its wires carry a
non-default rule with double spacing. M4, M5, M6 and M7 keep the layer's own width
in the final layout, because M4 and M5 take only the widths of their width table
and the layout rules refuse a 64 nm wire on M6 (M6.W.3) and on M7 (M7.W.3): the
tree stage defines the rule at 64 nm on M7, and the mend stage sets it to the
layer's width on the routed database and routes again the trunk nets whose M7
stubs the rules refused. The
global router takes the trunk's nets with M6 and M7 as their only layers, the
horizontal legs on M6 and the vertical on M7, where the trunk takes about 270 ps of
wire and buffer delay against about 370 ps on M5. The leaves to the tiles' M5 pins
route with the tree's layers. With the port's driver (44 ps, run record "Top clock
tree: second build") the estimate puts the tile pins at about 315 ps, and a global
route of the trunk read 322.1 to 324.1 ps (run record "Top: the trunk in the middle
channel, and the grid at the SRAM columns"), 145 ps inside the bound above.

The top's own registers hang on taps of a source buffer beside the trunk's centre,
one for each of fifteen regions: the west band cut in four by height, the north and
south bands each in four by width, the array's channels in the middle half of its
height in two, and the east band. Registers in the channels' outer quarters join the
band beyond them. Each tap's wire runs in the channels, with a buffer at most every
160 um. For the west and east bands and the channels it runs along the middle
horizontal channel and then up or down the band, and for the north and south bands
up or down the middle vertical channel and then along the band. Each region's clock gates hang on
a second tap fed from the same wire, and a gate of more than 96 registers takes a
buffer of its own from the wire instead.

Each tap and each gated branch is balanced to the tiles' registers with delay
buffers at its root, in the tree stage with placement wires and again at global
route with the route's parasitics, since placement wires on M5 read the trunk about
100 ps slower than its route on M6 and M7. At global route the tiles' pins are first
delayed where the taps' registers come after the tiles' in the mean, by as many
``BUFx4`` delay buffers beside each column's leaf, because the taps' wires and trees
from the centre take longer than the trunk's branches and the tile's tree. The
registers that capture the activation and weight ports' data hang on a tree of their
own, 75 ps ahead, so that the ports' minimum delay needs no hold buffers. Clock
leaves whose sinks read over 55 ps of slew at SS are cut at the widest gaps between
their sinks until no leaf spans more than 60 um. ``hclk`` has its own tree from its
pin on the north edge.

Measured arrivals at SS, from the ``clk`` pin:

.. list-table::
   :header-rows: 1

   * - build
     - tile pins
     - tiles' registers
     - top's registers
     - spread over both levels
   * - last final layout, trunk on M4 and M5 to pins on the tiles' band side (flat, extracted)
     - 432 to 448 ps (routed, before the ECO)
     - 600.7 to 655.7 ps
     - 484.5 to 668.8 ps
     - 184.3 ps
   * - rebuilt top, tile's final views, tile pins delayed, gated branches balanced
       again (global route)
     - 360.9 to 370.5 ps
     - 489.6 ps
     - 444.5 to 588.9 ps
     - 144 ps

The first row is from run records "Top detailed route" and "Top ECO: grid mends,
slew, shift-mode hold and clock leaves", the second from run record "Top: the taps'
wires in the channels, fifteen regions, and balance at global route". On the
rebuilt top the insertion is inside the limit at global route, 6 ps short of it,
but the spread is not. Two clock gates of 128 registers each at the west edge come
at 585 to 589 ps with no delay ahead of them to take out. Those gates now take a
buffer of their own from their region's wire, which has not been built yet.
Insertion and skew of the rebuilt top are not yet measured on a final layout.

Power grid
~~~~~~~~~~

Static drop is limited to 3% of the supply per rail, at the typical corner, with
4 mW counted for each 256x64 macro and 7 mW for each 256x128 macro. A tile's drop
adds to the top's at the tile's pins, so the limit is shared as 2.5% for the top and
0.5% for the tile, and each level's limits hold its share. Sign-off feeds each level at its supply pins on their highest layer (the
tile's M6 straps, the top's M9 straps). The SRAM macros' power is an estimate, so the
drop near them is an estimate as well.

The tile's grid has M1 and M2 rails under every row, M5 straps 0.12 um wide every
2.7 um and M6 straps 0.288 um wide every 5.4 um. The M6 straps are its supply pins,
which the top reaches from M7. The pitches come from the band of input registers,
their clock tree and the input buffers along the north pin edge, which draws about a
fifth of the tile's power in a fourteenth of its area. With M5 and M6 straps every
10.8 um that band read 2.71% at sign-off. The M5 pitch counts most, because it sets
how far the rails carry the current, and the straps take tracks that global routing
had left free (10% of M5 and 2% of M6 used). At 2.7 and 5.4 um sign-off read 0.185%
on VDD and 0.188% on VSS on the 131.76 um tile (run record "Tile routing"). On the
rebuilt tile sign-off's drop check passes on both rails (run record "Tile: the input
registers' tree scaled with the corner, and the ECO's hold repair").

The top's grid has these parts:

* M1 and M2 rails in the bands and channels, joined to M7 by a via stack at every
  crossing. The grid stage lays the stack's V2 and V3 arrays with seven cuts
  across the strap, and the ECO cuts them to two at the same pitch, so that
  the stack's M3 pad leaves the vertical M3 tracks under the strap free; the
  stack's V5 has one cut. The rails stop short of each tile by the keep-out, and the tile grid's
  halo is a row pair shorter, so the rail on the rows' edge takes its stacks along
  the tile too. Fed from its ends alone, that rail had read 20.3% at sign-off.
* M7 straps 0.544 um wide every 10.8 um over the whole die, the tiles included. They
  reach the tiles' M6 straps through V6 cuts 0.078 um apart, which the layout rules
  need (V6.S.1-2-3), and the macros' M4 pins through M5 straps every 2.16 um and M6
  straps every 5.4 um over each macro.
* An M8 and M9 mesh, with straps 1.6 um wide, every 6.25 um on M8 and every 12.5 um on
  M9. The M9 straps are the top's supply pins.

M8 and M9 carry no signals, so they are as dense as the drop at the SRAM columns asks.
With M8 every 25 um and M9 every 50 um, the nearest VDD strap on M9 lay 26 um east
of the west SRAM column, and each SRAM's current crossed to it on M8. A trial with
only the eight SRAMs drawing power (run record "Top: the trunk in the middle channel,
and the grid at the SRAM columns") gave:

.. list-table::
   :header-rows: 1

   * - M8 pitch
     - M9 pitch
     - worst VDD drop, SRAMs only
   * - 25 um
     - 50 um
     - 3.11%
   * - 25 um
     - 25 um
     - 2.00%
   * - 12.5 um
     - 25 um
     - 1.14%
   * - 12.5 um
     - 12.5 um
     - 0.81%
   * - 6.25 um
     - 12.5 um
     - 0.50%

Sign-off read 6.28% on VDD at the same SRAM on the last final layout, with the old
mesh and 175.5 mW for the whole top (run record "Top ECO: grid mends, slew,
shift-mode hold and clock leaves"). The trial read about half of sign-off's figure
at that point on the old mesh, since its cells and tiles drew no power. If that ratio
holds, the new mesh reads about 1%, inside 2.5%. That is an estimate, and sign-off
has not judged the new mesh.

The top is fed from a regular bump array on M9. The bumps of one rail stand 50 um
apart in both directions, one on every fourth M9 strap of the rail, and the rows of
the two rails are offset by 25 um. The grid stage writes the bump points (a 16 um pad
taken at five points along its strap) beside its database, and a committed copy
(``flow/sca_top/power_sources.toml``, refreshed by ``make sca_top-bumps``) is
sign-off's only feed for the top's drop.
