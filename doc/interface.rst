Kirkstone-SCA interface
=======================

This page gives what is seen at the pins of ``sca_top`` and ``sca_tile`` and in the
register map, fully enough to verify the design from it. A cycle below is one period
of ``clk`` unless ``hclk`` is named. Bytes in a data word are numbered from the least
significant end, so byte ``j`` of ``act_data`` is ``act_data[8*j+7:8*j]``. Every value
in the three data streams is an INT8 two's complement number.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 1.066 GHz (938 ps in the constraints)
   * - ``rst_n``
     - in
     - 1
     - async
     - compute-domain reset, active low, synchronized inside
   * - ``act_valid``
     - in
     - 1
     - ``clk``
     - activation beat offered
   * - ``act_ready``
     - out
     - 1
     - ``clk``
     - activation beat can be taken
   * - ``act_phase``
     - in
     - 1
     - ``clk``
     - high in the compute cycle that ends on a pixel-clock edge
   * - ``act_first``
     - in
     - 1
     - ``clk``
     - first beat of a patch's halo
   * - ``act_data``
     - in
     - 128
     - ``clk``
     - sixteen activations
   * - ``wgt_valid``
     - in
     - 1
     - ``clk``
     - weight beat offered
   * - ``wgt_ready``
     - out
     - 1
     - ``clk``
     - weight beat can be taken
   * - ``wgt_first``
     - in
     - 1
     - ``clk``
     - first beat of a kernel group
   * - ``wgt_bank``
     - in
     - 1
     - ``clk``
     - weight bank that a kernel group is written to, read on its first beat
   * - ``wgt_data``
     - in
     - 128
     - ``clk``
     - sixteen weights
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result beat offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - result beat can be taken
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - last beat of a patch's results
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - sixteen results
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, released on an ``hclk`` edge
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - ``hclk``
     - HADDR
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - HSIZE
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - HREADY, the bus's ready
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - HRESP, 1 for ERROR
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - HRDATA
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - holds the ``rst_n`` synchronizer in bypass
   * - ``scan_in``
     - in
     - 36
     - ``clk``, bit 35 ``hclk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - ``clk``, bit 35 ``hclk``
     - scan chain outputs, tied low in the RTL

``scan_en`` and ``test_mode`` must be low in functional operation. In scan shift both
are held high, with ``rst_n`` high, and both clocks run at 100 MHz. The scan chains are
stitched in the layout flow, so the RTL reads no ``scan_in`` bit and drives every
``scan_out`` bit low.

Handshakes
----------

A beat is transferred at a rising ``clk`` edge where its valid and ready are both high.
On the activation port ``act_phase`` must also be high, so that an activation beat is
only taken in the compute cycle that ends on a pixel-clock edge. ``act_phase`` must be
high in every other cycle and never in two cycles in a row, because ``act_ready`` does
not yet count a beat taken in the cycle before. Once a source raises valid, it keeps
it high, with its data, first flag and ``wgt_bank`` unchanged, until the beat is
transferred. This matters on the weight port, which raises ``wgt_ready`` for the beat
that it saw offered a cycle earlier (see Weight stream). In the same way, once
``res_valid`` is high it stays high, with ``res_data`` and ``res_last`` unchanged, until
the beat is transferred or a compute reset begins. Every top bench test checks that
``res_data`` and ``res_last`` hold.
``act_ready``, ``wgt_ready`` and ``res_valid`` do not depend combinationally on any input.

Activation stream
-----------------

A patch is an 8x8 block of output pixels. Its halo is the 10x10 block of input
positions that the 3x3 kernel reads, with halo row ``hy`` and column ``hx``
(0 to 9) feeding output pixel ``(y, x) = (hy - ky, hx - kx)`` through tap ``(ky, kx)``.
Zero padding at the image edge is the source's job: the halo always holds 100
positions.

The halo of a patch is sent channel by channel, channels 0 to ``CHANNELS - 1``, with
seven beats a channel, so a patch is ``7 * CHANNELS`` beats. Position ``p = 10 * hy + hx``
of channel ``c`` is byte ``p mod 16`` of beat ``7 * c + p / 16`` (integer division).
Bytes 4 to 15 of the seventh beat of each channel are ignored. ``act_first`` is high on
the first beat of each patch and low on every other beat.

The port accepts beats only while a job runs and the job still has patches to take
in, so ``act_ready`` stays low after ``rst_n`` until a job starts. At the start of each
job, and again after each complete patch, the port drops beats (takes and discards
them) until a beat with ``act_first`` high. A beat with ``act_first`` high
always starts a new patch: if it arrives before the current patch is complete, the
incomplete patch is discarded and its buffer half is written again from the start
(top bench ``test=restart``, and ``test=compute_reset`` for a halo cut by ``rst_n``).
The port takes a patch only into a free half of the activation buffer, so
``act_ready`` is low while both halves hold patches that have not been read.

Weight stream
-------------

A kernel group is the weights of the eight output channels for every input channel
of a layer. ``W[o][c][ky][kx]`` is the weight of output channel ``o`` (0 to 7), input
channel ``c`` and tap ``t = 3 * ky + kx``. A kernel group is five beats a channel,
channels 0 to ``CHANNELS - 1``. In beat ``5 * c + k`` (``k`` from 0 to 4):

* byte ``o`` is ``W[o][c]`` of tap ``2 * k``;
* byte ``8 + o`` is ``W[o][c]`` of tap ``2 * k + 1`` for ``k`` below 4, and is ignored for ``k = 4``.

``wgt_first`` is high on the first beat of a kernel group. The group is written to the
weight bank named by ``wgt_bank`` on that beat, and ``wgt_bank`` is ignored on later
beats. A beat with ``wgt_first`` high always starts a new group at channel 0, even if
the previous group is incomplete. Beats after the 140th of a group (more than 28
channels) are dropped (top bench ``test=layers``). After ``rst_n`` the port drops beats
until a beat with ``wgt_first`` high.

There are two weight banks, so a kernel group can be loaded while a job runs on the
other one (top bench ``test=restart``). The port holds a beat (``wgt_ready`` low)
while a job runs that reads the bank the beat is written to. A job started while its
own bank is still being loaded reads whatever the bank holds at each read, so the
load's last beat must be transferred before the address phase of START.

Out of reset and without a job, ``wgt_ready`` is high in every cycle. It is low for
two cycles as a job starts (see Jobs). While a job runs, ``wgt_ready`` rises in the
cycle after a beat's second cycle of offer with ``wgt_ready`` low, if that beat is not
written to the job's bank (a beat that the port drops is not), and in no other cycle.
It falls after each transfer, so the port takes at most one beat in three cycles
during a job.

Result stream
-------------

Each patch gives 32 beats, in job order. Beat ``k`` holds output pixels ``2 * k`` and
``2 * k + 1``, pixel ``p`` being ``8 * y + x``. Byte ``o`` is output channel ``o`` of pixel
``2 * k``, and byte ``8 + o`` is output channel ``o`` of pixel ``2 * k + 1``. ``res_last``
is high on beat 31 of every patch. After a compute reset of any length the port offers
nothing until a new job has results, so the next beat offered is the first of a patch.

Results
-------

For a job with ``CHANNELS`` input channels, output pixel ``(y, x)`` of output channel ``o``
first accumulates

``acc = sum over c, ky, kx of A[c][y + ky][x + kx] * W[o][c][ky][kx]``

exactly, as a 24-bit two's complement number, which it never overflows for 28
channels or fewer. It is then requantized with the channel's ``SCALE`` (16-bit
unsigned) and ``SHIFT`` (0 to 31) from the ``QUANT`` register:

#. ``prod = acc * SCALE``, exact (41 bits, signed).
#. For ``SHIFT = 0``, ``q = prod``. Otherwise ``q = floor(prod / 2^SHIFT)``, and with the
   remainder ``r = prod - q * 2^SHIFT`` and ``half = 2^(SHIFT - 1)``, ``q`` is increased
   by one when ``r > half``, or when ``r = half`` and ``q`` is odd (round half to even).
#. ``q`` is saturated to -128 .. 127.
#. With ``RELU`` set, a negative ``q`` becomes 0.

The reference model (``model/sca_model.py``) computes the same, and is the arbiter
where this text is unclear.

Register map
------------

The register port is AHB-Lite on ``hclk``. Every register is 32 bits wide and must be
accessed as a word (``ahb_size`` = 2) at an address with ``ahb_addr[1:0] = 0``. Fields
not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``INFO``
     - RO
     - 0x0008_1C10
     - [7:0] lanes a tile (``LANES``), [15:8] maximum input channels (28), [23:16] output channels (8)
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - [0] ``START``: writing 1 starts a job (see Jobs). Reads as 0.
   * - 0x008
     - ``STATUS``
     - R, W1C
     - 0, bits 4 and 5 from the compute side
     - [0] ``BUSY`` (RO), [1] ``DONE``, [2] ``REFUSED``, [3] ``ABORTED``,
       [4] ``ENGINE_ACTIVE`` (RO), [5] ``ENGINE_RESET`` (RO)
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [1] ``DONE``, [2] ``REFUSED``, [3] ``ABORTED``
   * - 0x010
     - ``CHANNELS``
     - RW
     - 0
     - [5:0] input channels of the job, 1 to 28
   * - 0x014
     - ``PATCHES``
     - RW
     - 0
     - [15:0] patches in the job, 1 to 65535
   * - 0x018
     - ``OPTIONS``
     - RW
     - 0
     - [0] ``RELU``, [1] ``WEIGHT_BANK`` (the bank that the job reads)
   * - 0x020 + 4 * o
     - ``QUANT[o]``, ``o`` = 0 to 7
     - RW
     - 0
     - [15:0] ``SCALE``, [20:16] ``SHIFT`` of output channel ``o``

Offset 0x01C and every offset from 0x040 up are not in the map. Every RW register and
every ``STATUS`` bit of the register domain resets on ``hresetn``. ``ENGINE_ACTIVE`` and
``ENGINE_RESET`` show the compute side's state through synchronizers and are not
changed by ``hresetn``, so right after power-up ``STATUS`` reads 0x20 until the compute
side's reset handshake has closed. Reads have no side effects. ``DONE``, ``REFUSED`` and
``ABORTED`` are sticky and are cleared by writing 1 to them. Writing 0 to a sticky bit,
or anything to a read-only bit, has no effect (top bench ``test=registers``).

``irq`` is high exactly while a sticky bit and its ``IRQ_ENABLE`` bit are both set, and
low from the first ``hclk`` edge at which ``hresetn`` is low. It comes from a flip-flop
that loads the registers' next values, so it changes on the same ``hclk`` edge as the
bits that drive it: at the end of a write's data phase, or at the end of the cycle of
the event that sets a sticky bit (top bench ``test=registers``).

Transfers
~~~~~~~~~

A transfer is taken in an address phase where ``ahb_sel``, ``ahb_ready`` and
``ahb_trans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers, and cycles without
``ahb_sel``, get a zero-wait OKAY. A good transfer completes with zero wait states and
OKAY. A write takes effect at the end of its data phase, so a read in the next data
phase sees the written value.

A transfer gets the two-cycle ERROR response (``ahb_readyout`` low and ``ahb_resp`` high,
then both high) and has no effect when:

* its size is not a word, or its address is not word-aligned;
* its address is not in the map above;
* it writes ``INFO``;
* it writes ``CONTROL``, ``CHANNELS``, ``PATCHES``, ``OPTIONS`` or a ``QUANT`` register while ``BUSY`` is set;
* it writes ``CONTROL`` while ``ENGINE_ACTIVE`` or ``ENGINE_RESET`` is set, or while the
  start request of an accepted START is still raised (see Jobs), whatever the data.
  Without ``hresetn`` this last case lies within ``BUSY``. After ``hresetn`` it can last
  with ``BUSY`` clear until the register port has dropped the request.

The response is decided in the address phase from the register state, so that
``ahb_readyout`` and ``ahb_resp`` come from flip-flops and do not wait for
``ahb_wdata``. ``BUSY`` is taken there as a status read in the same address phase
would return it. A configuration write or START whose address phase falls in the data
phase of an accepted START therefore gets ERROR. A configuration write whose address
phase falls in the cycle in which ``BUSY`` clears is taken, and so is a START in the
cycle in which ``BUSY`` clears with ``DONE``. ``ENGINE_ACTIVE``, ``ENGINE_RESET`` and the
start request are taken as they stand in the address phase.

Writes to ``STATUS`` and ``IRQ_ENABLE`` are always taken.

``ahb_rdata`` is loaded at the end of the address phase of a read that gets OKAY, and
holds that value until the next such read. Idle cycles, write data phases and both
cycles of an ERROR response show the data of the last good read, and after
``hresetn`` it reads 0 until the first read. Every top bench test checks ``ahb_rdata``
in every ``hclk`` cycle outside read data phases.

``hresetn`` acts at the first ``hclk`` edge at which it is low, and the bus outputs
change only at ``hclk`` edges. From that edge to the first edge after release every
cycle shows ``ahb_readyout`` high, OKAY and ``ahb_rdata`` 0, and an address phase that
ends at an edge with ``hresetn`` low is not taken.

Jobs
~~~~

A write of 1 to ``START`` that gets OKAY either starts or refuses a job, at the end of
its data phase:

* With ``CHANNELS`` outside 1 to 28 or ``PATCHES`` equal to 0 the job is refused:
  ``REFUSED`` is set and nothing else changes, whatever ``ENGINE_RESET`` shows
  (top bench ``test=registers``, with 29, 0 and 63 channels and with 0 patches).
* Otherwise ``BUSY`` is set, and the job's configuration (``CHANNELS``, ``PATCHES``,
  ``OPTIONS`` and the eight ``QUANT`` registers) is captured as it stands at that edge.
  The job runs with the captured values, whatever is later written to the registers
  and even if ``hresetn`` follows.
* If ``ENGINE_RESET`` is set in the data phase of a job that would start (the compute
  side entered reset after the address phase was answered), no job starts, ``ABORTED``
  is set and ``BUSY`` stays clear. No start request is raised, so the job cannot start
  once the reset has ended.

A status read in the data phase right after a START that starts a job reads
``BUSY`` = 1 (every top bench test that starts a job). The job takes in
``PATCHES`` patches on the activation port and gives ``PATCHES * 32`` beats on the result
port. ``ENGINE_ACTIVE`` shows the compute side's job-active state through a
synchronizer.

The compute side, idle and out of reset, takes START in the cycle that begins at the
second or third ``clk`` edge after the ``hclk`` edge that ends START's data phase. The
job starts at the end of that cycle, where ``wgt_ready`` falls for its two low cycles,
and ``act_ready`` rises in the second of them. ``ENGINE_ACTIVE`` rises at the second or
third ``hclk`` edge after the job starts, and the register port drops the start request
at the next ``hclk`` edge.

The job ends at the second ``clk`` edge after its last result beat is transferred, or,
if that is later, at the third or fourth ``clk`` edge after the register port drops the
start request. ``wgt_ready`` is high again from the second ``clk`` edge after the job
ends. ``ENGINE_ACTIVE`` falls at the second or third ``hclk`` edge after the job ends,
and ``BUSY`` is cleared and ``DONE`` set in the ``hclk`` cycle after the first one in
which ``ENGINE_ACTIVE`` reads 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - compute domain (``clk``)
     - register domain (``hclk``)
   * - ``rst_n`` low
     - From the fourth ``clk`` edge after ``rst_n`` falls the compute domain is in reset.
       Counting cycles by the ``clk`` edge that starts them, with ``rst_n`` falling in
       cycle C and rising in cycle R, the internal reset covers cycles C + 3 to R + 2,
       and R + 3 is the first cycle out of reset (top bench ``test=compute_reset``, and
       ``test=pulse_results`` and ``test=pulse_start`` for pulses of one and two edges). A
       running job is lost with its activation beats and any results not yet
       transferred. The tiles' queues and accumulators, both activation buffer halves
       and the result ring are emptied. ``act_ready``, ``wgt_ready`` and ``res_valid``
       are low from the first cycle of the internal reset to its end. The weight banks
       keep what they hold. A weight beat transferred in cycle C + 2 is dropped and
       every earlier one is written, so a kernel group with a beat transferred after
       ``rst_n`` falls counts as cut and must be sent again from its first beat.
     - ``ENGINE_RESET``, unless it is set already, is set at the second or third
       ``hclk`` edge after the end of the internal reset's first cycle. If ``BUSY`` was
       set, it is cleared and ``ABORTED`` set in the first ``hclk`` cycle in which
       ``ENGINE_RESET`` reads 1, so the first status read that shows ``ENGINE_RESET``
       shows them as well. A reset between a job's last result beat and ``DONE`` gives
       either ``DONE`` or ``ABORTED``, never both, so an aborted job may already have
       delivered every result. A START that the compute side has not yet taken is
       withdrawn, and its job never runs. START gets ERROR while ``ENGINE_RESET`` is
       set.
   * - ``rst_n`` high
     - The internal reset ends on the third ``clk`` edge after ``rst_n`` rises. The
       ports then follow their rules from reset: activations and weights are dropped
       until a first beat, and results start at a patch boundary. In cycle R + 3
       every ready and valid output is still low. ``wgt_ready`` is high from R + 4,
       and ``act_ready`` stays low until a job runs. No job is taken
       until six round trips to the register domain have ended.
     - The compute side compares its cleared reset toggle with the register port's
       echo from the end of cycle R + 3 and ends a round whenever the two are equal.
       The register port echoes each change of the toggle at the third or fourth
       ``hclk`` edge after it, and the compute side starts the next round at the
       third or fourth ``clk`` edge after the echo, so a round takes at most four
       ``hclk`` and four ``clk`` periods. The compute side leaves reset at the end of
       the sixth round, and ``ENGINE_RESET`` clears at the second or third ``hclk``
       edge after that, at most 27 ``hclk`` and 25 ``clk`` periods after the internal
       reset ends. A round that ends on an echo of a change made before the reset is
       shorter, so ``ENGINE_RESET`` can clear sooner, but never before the register
       port has dropped its start request on ``ENGINE_RESET`` and the dropped request
       has reached the compute side. START is taken again from the cycle in which
       ``ENGINE_RESET`` clears.
   * - ``hresetn`` low
     - A job whose START was accepted before ``hresetn`` runs to completion with the
       configuration captured at START, whether or not the compute side had taken it
       when ``hresetn`` fell. Its completion is not reported.
     - Every register resets: ``BUSY`` and the sticky bits are cleared, and
       ``IRQ_ENABLE`` and the configuration registers read 0. ``irq`` is low. The bus
       outputs are as given in Transfers, and a transfer whose data phase meets
       ``hresetn`` is abandoned. An accepted START and its captured configuration are
       kept (top bench ``test=fabric_reset``).
   * - ``hresetn`` high
     - no effect
     - Transfers are taken from the first ``hclk`` edge after release, and a read in
       that cycle returns the registers' reset values. START gets ERROR while a START
       accepted before the reset is still waiting for the compute side and while
       ``ENGINE_ACTIVE`` is set, so it is taken again once that job has completed
       (top bench ``test=fabric_reset``, both seeds).

After power-up ``rst_n`` has no minimum width. A low pulse that the synchronizer
catches at a ``clk`` edge gives an internal reset of at least one ``clk`` cycle, with
every effect in the table, and ``ENGINE_RESET`` is then set for at least one ``hclk``
cycle, at any ratio of the two clocks. This holds as well for a second reset that
arrives before the first has cleared ``ENGINE_RESET``, for a reset that meets a START
on its way to the compute side (see the cases below) and for resets of both domains
that overlap (top bench ``test=pulse_start``). A pulse shorter than one ``clk`` period may be missed by the synchronizer,
and then nothing happens in either domain. ``hresetn`` must be low at one rising
``hclk`` edge at least. ``hclk`` must run while ``hresetn`` is low, and from a compute
reset until ``ENGINE_RESET`` has cleared, because the compute side counts the
register port's echoes. It may stop at any other time. The register port then reports what happened when ``hclk`` runs
again, and a job whose START it has not yet seen taken stays active on the compute
side, holding its weight bank, until then.

Power-up
~~~~~~~~

Both resets must be low when the clocks start, and both clocks must run while they
are low. The start request, the register port's echo of the reset toggle and the
synchronizers between the domains have no reset. They power up at any value, so a
start request may be high, and they settle during the power-up reset. The internal
reset clears the compute side's reset toggle, and the echo follows it. That sets the
minimum widths below.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time at power-up
     - what must happen in that time
   * - ``rst_n``
     - six ``hclk`` periods (15 ns)
     - The internal reset must clear the reset toggle, reach the register port as
       ``ENGINE_RESET`` and clear the start request, and the cleared request must reach
       the compute side. From the start of the clocks that is the fourth ``clk`` edge,
       four ``hclk`` edges (the synchronizer with one extra edge for a metastable
       capture, and the request register) and three ``clk`` edges, 13.75 ns. The echo
       of the cleared toggle takes the same edges, so the loop is settled when the
       internal reset ends, and the six rounds after it keep a start request that was
       high at power-up from being taken.
   * - ``hresetn``
     - six rising ``hclk`` edges
     - The synchronized ``ENGINE_RESET`` and ``ENGINE_ACTIVE`` must have settled by the
       first transfer. That is the fourth ``clk`` edge and three ``hclk`` edges, 11.3 ns,
       which six rising edges cover wherever the first one falls.

With these widths the first transfer after ``hresetn``, at the first ``hclk`` edge after
release, behaves as after any ``hresetn``. A status read there returns ``ENGINE_RESET``
alone while the compute side's reset handshake runs, and START gets ERROR until
``ENGINE_RESET`` clears. ``act_ready``, ``wgt_ready`` and ``res_valid`` are unknown in
the first three ``clk`` cycles, until the reset reaches their registers, and low from
cycle 3 to the end of the internal reset, as the ``rst_n`` low row of the reset table
gives for ``rst_n`` falling in cycle 0.

Every top bench test begins this way, with both resets at their minimum widths, a
status read, a START and a write in the first ``hclk`` cycles after ``hresetn``, and an
activation and a weight beat offered in the first cycle out of the internal reset.
The project's four-state reset check (``own-reset-xcheck``, on the RTL and the final
netlists) runs this sequence from unknown state with both resets at their minimum
widths, polls ``STATUS`` until ``ENGINE_RESET`` clears, and then runs one job of one
channel and one patch to ``DONE``. It checks that no ready, valid, last, bus response
or ``irq`` output is unknown in any cycle from the point given above, and fails if the
job does not complete. Note that Icarus takes an unknown condition of an ``if`` as
false, so the RTL can settle where a netlist stays unknown; the check's bad input is
therefore a reset handshake whose loop has no reset, written as the netlist's next-state
equations (``make own-bad-reset-xcheck-top``).

Where requests meet
-------------------

A test named in the last column is a top bench test unless it says tile bench. Where
the column is empty no bench test sets up the case.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - case
     - outcome
     - test
   * - products of several lanes for one accumulator bank in one cycle
     - One is accumulated. The bank's round-robin arbiter picks it, and the other lanes
       hold their product and ask again next cycle. After ``rst_n`` the lowest-numbered
       lane that asks is granted first (see Timing at the tile pins). Every product is
       accumulated exactly once, so the result does not depend on the order. In
       ``sca_top`` the feed writes every product of bank ``b`` to lane ``b``, so each
       arbiter sees one lane and its order never shows at the top's pins.
     - tile bench ``test=one_bank``, ``test=reset``
   * - products for one output pixel in consecutive cycles
     - Each adds to the value that the previous one wrote.
     - tile bench ``test=one_pixel``
   * - a write and a read of an activation buffer half or a result macro in one cycle
     - Never issued. The ingest writes only a free half and the feed reads only a full
       one. At the result macros the drain's write has fixed priority over the result
       port's read, which waits a cycle.
     - ``test=backpressure``
   * - a weight beat written to the bank that the weight loader reads in the same cycle
     - The beat is written, and the read returns no new word. This happens only where
       the word read is not used. In the first ten cycles out of every compute reset,
       the weight loader can read up to ten words of the bank that the last job used
       (either bank after power-up) into the tiles' tap-weight sets. As a job starts,
       it can issue one or two reads of the new job's bank that are discarded. Every
       job loads the tap-weight sets again before its first product, so neither the
       bank nor any result changes. While a job runs, the port holds beats for the
       job's bank.
     -
   * - a kernel group written to the bank that a running job reads
     - The beat waits until the job completes.
     - ``test=restart``
   * - a configuration write or START during a job
     - ERROR, no effect.
     - ``test=registers``
   * - a configuration write or START with its address phase in the data phase of an
       accepted START, or in the cycle in which ``BUSY`` clears
     - ERROR right behind START, because ``BUSY`` is already set. Taken in the cycle in
       which ``BUSY`` clears, except START when ``BUSY`` clears with ``ABORTED`` (see
       Transfers).
     -
   * - a status write of 1 to a sticky bit in the cycle that sets it
     - The bit stays set (the event wins), and ``irq`` follows it. An ``IRQ_ENABLE``
       write in that cycle acts on ``irq`` together with the event.
     -
   * - ``rst_n`` during a beat transfer
     - An activation beat taken before the internal reset is lost with the job. Weight
       beats are written or dropped as the ``rst_n`` low row of the reset table gives.
       From the first cycle of the internal reset no beat is taken or offered.
     - ``test=compute_reset``
   * - ``hresetn`` during a bus transfer
     - The transfer is abandoned, and the register write or START does not happen.
     - ``test=fabric_reset``
   * - ``hresetn`` in the cycles right after START
     - The job runs to completion with the configuration captured at START, and its
       completion is not reported. Registers read their reset values from the first
       cycle after ``hresetn``, configuration writes are taken and do not reach the job,
       and START gets ERROR until the job has completed.
     - ``test=fabric_reset`` seed 2
   * - ``rst_n`` pulse of one or two ``clk`` cycles, shorter than an ``hclk`` period
     - As for a long compute reset, ``ENGINE_RESET`` is set for at least one ``hclk``
       cycle, and ``BUSY`` is cleared with ``ABORTED``. No result of the lost job is
       offered after it, also when the pulse falls while results drain, the tiles'
       shadows are full or the result ring is short of room, and ``wgt_ready`` is high
       from R + 4.
     - ``test=compute_reset`` seed 2, ``test=pulse_results``
   * - a second ``rst_n`` before ``ENGINE_RESET`` has cleared
     - ``ENGINE_RESET`` stays set, or is set again, for at least one ``hclk`` cycle after
       the second reset, and no job is taken before it clears. This holds with
       ``hresetn`` low during the second reset as well, for any number of resets in a
       row, and for a reset that comes a few cycles after ``ENGINE_RESET`` has cleared
       from the one before. A START withdrawn with ``ABORTED`` never runs.
     - ``test=pulse_start``, and ``make own-reset-states`` for the handshake
   * - ``ENGINE_RESET`` rising in the data phase of START
     - OKAY, no job starts, ``ABORTED`` is set and ``BUSY`` stays clear. A status read
       in the next data phase returns ``ENGINE_RESET`` and ``ABORTED``. This holds for
       the shortest ``rst_n`` pulse as well. A START that would be refused is refused
       as usual.
     - ``test=compute_reset`` seed 1
   * - a ``STATUS`` write with bit 5 (``ENGINE_RESET``) set, just before START or in its
       data phase, or a ``CONTROL`` write with bits 0 and 5 set
     - Order free. ``ENGINE_RESET`` is read-only and ignores writes, so the job starts
       as usual.
     - ``test=registers``
   * - ``rst_n`` while an accepted START crosses to the compute side, from a few ``clk``
       cycles before the end of its data phase until the register port has seen
       ``ENGINE_ACTIVE``
     - START gets OKAY and a status read behind it shows ``BUSY``. A START that the
       compute side has not taken is withdrawn, and one that it has taken is lost with
       the reset, together with any activation beats already taken. Either way
       ``ENGINE_RESET`` is set, ``BUSY`` is cleared with ``ABORTED``, no result is
       offered, and the job does not start after the reset. This holds for the first
       START after ``ENGINE_RESET`` clears from an earlier reset as well. After a pulse
       of one edge, ``wgt_ready`` is low in R + 3 and high from R + 4.
     - ``test=compute_reset`` seed 1, ``test=pulse_start``

No unit of the top keeps a priority state, so nothing at the top's pins depends on an
order kept from before a reset.

Tile interface
--------------

``sca_tile`` is one output channel. Its pins are all registered inside the tile on
the way in, and its outputs come from flip-flops. ``LANES`` is 16. Lane ``l``, write
port ``w`` (0 or 1) is index ``i = 2 * l + w`` in the ``push_write_*`` vectors; field ``f``
of index ``i`` with width ``n`` is bits ``[n * i + n - 1 : n * i]``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's synchronizer
   * - ``push_valid``
     - in
     - 1
     - a push record is present
   * - ``push_fence``
     - in
     - 1
     - the record is a patch fence
   * - ``push_parity``
     - in
     - 1
     - patch parity of every product in the record
   * - ``push_slot_valid``
     - in
     - 3
     - activation slot holds an activation, not read by the tile (a slot is read only
       through a queue write that names it)
   * - ``push_slot_act``
     - in
     - 24
     - activation of each slot (8 bits a slot)
   * - ``push_slot_row``
     - in
     - 12
     - halo row ``hy`` of each slot (4 bits a slot)
   * - ``push_slot_col``
     - in
     - 12
     - halo column ``hx`` of each slot (4 bits a slot)
   * - ``push_slot_set``
     - in
     - 3
     - tap-weight set that holds the slot's channel
   * - ``push_write_valid``
     - in
     - ``2 * LANES``
     - queue write of lane ``l``, port ``w``
   * - ``push_write_slot``
     - in
     - ``4 * LANES``
     - slot (0 to 2) of the write's activation (2 bits a write)
   * - ``push_write_row``
     - in
     - ``4 * LANES``
     - tap row ``ky`` (0 to 2) of the write (2 bits a write)
   * - ``push_write_col``
     - in
     - ``4 * LANES``
     - tap column ``kx`` (0 to 2) of the write (2 bits a write)
   * - ``wload_valid``
     - in
     - 1
     - a tap-weight load is present
   * - ``wload_set``
     - in
     - 1
     - set that is loaded
   * - ``wload_pair``
     - in
     - 3
     - tap pair ``k`` (0 to 4)
   * - ``wload_data``
     - in
     - 16
     - [7:0] weight of tap ``2k``, [15:8] weight of tap ``2k + 1`` (ignored for ``k`` = 4)
   * - ``drain_valid``
     - in
     - 1
     - a shadow read is present
   * - ``drain_pixel``
     - in
     - 6
     - pixel ``8 * y + x`` to read
   * - ``drain_last``
     - in
     - 1
     - last read of the patch; frees every shadow
   * - ``drain_data``
     - out
     - 24
     - shadow value read
   * - ``shadow_ready``
     - out
     - 1
     - every bank has copied a patch into its shadow
   * - ``pop``
     - out
     - ``LANES``
     - one entry left the lane's queue
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, tied low in the RTL

Timing at the tile pins
~~~~~~~~~~~~~~~~~~~~~~~

A value at the pins in cycle ``t`` is captured at the end of cycle ``t``.

* Push. A record at the pins in cycle ``t`` writes its queue entries at the end of
  cycle ``t + 1``. Write ``i`` with ``push_write_valid[i]`` high writes one entry to lane
  ``l = i / 2``: activation ``a`` of its slot, weight ``W`` of tap ``(ky, kx)`` from the
  slot's set, pixel ``(hy - ky, hx - kx)``, the record's parity and ``last`` = 0. A
  record with ``push_fence`` high writes instead one fence entry for every bank ``b`` (0 to
  15) to lane ``b mod LANES``, in bank order where a lane takes two. A fence entry asks
  for bank ``b``, adds nothing to its accumulators, and carries ``last`` = 1 and the
  record's parity. The writes of a fence record are ignored.
  The source never writes more entries to a lane than it has credits for, and never
  names a pixel outside the patch.
* Weights. A load at the pins in cycle ``t`` is seen by every push record that is at the
  pins in cycle ``t + 1`` or later, and by none before. So a set must not be loaded
  before the last record that names it for its old channel has been sent.
* Queue and pop. Each lane's queue holds ``QUEUE_DEPTH`` entries besides its head and
  product registers. ``pop[l]`` is high for one cycle, in the cycle after an entry leaves
  lane ``l``'s queue storage, so the source regains one credit a pop. A fence entry counts
  like any other. An entry written at the end of cycle ``t + 1`` can leave in cycle
  ``t + 2`` at the earliest, so its pop comes in cycle ``t + 3`` at the earliest (checked
  in every tile bench test).
* Accumulate. The product register of a lane asks for bank ``{y[1:0], x[1:0]}`` of its
  pixel; the bank's round-robin arbiter grants one request a cycle, and an ungranted
  lane keeps its product. A product of the other patch parity than the bank's is not
  granted. A fence product is granted only when the bank's shadow is free. In the
  cycle after it is accumulated the bank copies its four accumulators into its shadow,
  clears them and changes its parity. The bank grants nothing in the cycle in which it
  accumulates the fence product or in the copy cycle. Next-patch products that reach
  the arbiter ahead of the fence are checked in tile bench ``test=fence``, and a fence
  held on a full shadow in ``test=shadow_full``.
* Grant order. Among the lanes that ask and may be granted, the arbiter grants the
  lowest-numbered lane above the last one it granted, or the lowest-numbered lane if
  none is above. Its state changes only in cycles in which it grants, so it holds
  through idle cycles. The reset clears it, so the first grant after ``rst_n`` goes to
  the lowest-numbered lane that asks, and lane 0 has the first turn (tile bench
  ``test=one_bank`` and ``test=reset``).
* Drain. A read at the pins in cycle ``t`` gives ``drain_data`` in cycle ``t + 2``. A read
  with ``drain_last`` high in cycle ``t`` frees every shadow at the end of cycle ``t + 1``.
  ``shadow_ready`` in cycle ``t`` is the AND of the banks' shadow-full flags at the end
  of cycle ``t - 2``, so after ``drain_last`` in cycle ``t`` it may stay high up to cycle
  ``t + 2``. ``drain_data`` holds its value between reads. A pixel that received no
  product in the patch reads 0. Every tile bench test checks these latencies.
* Reset. ``rst_n`` is registered at the pin like the other inputs. With ``rst_n`` low at
  the pins in cycle ``t``, every queue, head, product and bank input register empties
  at the end of cycle ``t + 1``, every accumulator and shadow flag clears, both
  parities return to 0, every arbiter returns to its reset order, and ``pop`` and
  ``shadow_ready`` are low from cycle ``t + 2``.
  Tap-weight sets, shadow contents and ``drain_data`` keep their values. A push record,
  weight load or drain read at the pins in cycle ``t + 1`` is dropped. A push record at
  the pins in cycle ``t`` is lost with the reset, while a weight load or drain read there
  still takes effect. At power-up the outputs hold unknown values until
  the reset has reached them, so with ``rst_n`` low from the first cycle, ``pop`` and
  ``shadow_ready`` are defined from cycle 2, and ``drain_data`` from two cycles after
  the first read (tile bench ``test=reset``).
