Tile views: the final views without wire parasitics
===================================================

Flat timing of the top, with each tile's netlist and SPEF, read the tile's
clock and its ``pop`` paths about 100 ps later than sign-off did on the tile's
views, and the top's tree stage took the tile's registers to lie 125.4 ps
behind the tile's clock pin at SS (final views of commit 7e67b11), where the
tree-stage views had said 177.4 ps.

Cause
-----

``flow/common/views.tcl`` wrote the final views after ``extract_parasitics``
alone. In OpenROAD that extracts into the database but annotates nothing for
the timer, so each view was characterized with pin loads only and no wire of
the tile. The same register, from the tile's clock pin at SS with no driver on
the pin, in the views' session and in ``sta`` with the final netlist and SPEF
(the own checks' reading, ``scripts/own/flat_design.tcl``)::

    views' session (extraction, not annotated)        final netlist and SPEF
    Cap   Slew  Delay   Time                           Cap   Slew  Delay   Time
    7.0    0.0    0.0    0.0 ^ clk (in)               14.7    0.0    0.0    0.0 ^ clk (in)
    2.3    7.7   11.8   11.8 ^ delaybuf_32_clk/Y       4.1    9.3   17.7   17.7 ^ delaybuf_32_clk/Y
    ...                                               ...
    9.3   13.9   17.8  100.2 ^ clkbuf_1_0__f_clk_regs 52.4   58.1   32.4  135.1 ^ clkbuf_1_0__f_clk_regs
   11.1   22.4   28.4  128.5 ^ clkbuf_leaf_0_clk_regs 19.6   37.5   52.2  187.2 ^ clkbuf_leaf_0_clk_regs
          22.4    0.0  128.5 ^ g_bank[5].u_bank        41.6    6.9  194.1 ^ g_bank[5].u_bank
                               .parity$_DFF_P_/CLK                         .parity$_DFF_P_/CLK

The SPEF reading is the right one: with the port driver of the limits
(``BUFx2_ASAP7_75t_R``) it gives a mean register arrival of 231.1 ps at SS,
which is the mean that sign-off reports for the tile's port registers
(``port_skew/func/SS/clk``: mean 0.2311 ns), and without the driver 176.1 ps.

Fix
---

The final views now read the final SPEF (commit cd62c42), which
``flow/common/final.tcl`` writes with the vias' resistance. The views of the
placed tile and of the tile with its tree keep ``estimate_parasitics``, which
does annotate the timer.

.. list-table::
   :header-rows: 1

   * - slow view, register clock latency behind the pin
     - before
     - after
   * - final views
     - 125.4 ps
     - 176.1 ps
   * - tree-stage views (estimated wires)
     - 177.4 ps
     - 177.4 ps

Every top sign-off so far timed the tiles on views without their wires, and
the top's trees of the trials on the final views were balanced 51 ps early
(run record "Top: the taps' wires in the channels, fifteen regions, and
balance at global route", fourth to sixth runs). The top's tree is built
again on the corrected views. The flat-against-views comparison on the ``pop``
path itself waits for the rebuilt top.
