Top rebuild on the corrected tile views: ECO, Vt stage and final layout
=======================================================================

The make graph of commit c1bd210 built the top from its tree to GDS on the
placement of commit 2c5a963 and the tile's corrected final views (run records
"Tile views: the final views without wire parasitics" and "Top detailed
route", section "Rebuild on the corrected tile views").

ECO
---

Judged one corner a session on the routed database, then after the ECO::

    eco routed: func SS, worst setup -54.6 ps, worst hold 12.8 ps, alone
    eco routed: func FF, worst setup 196.9 ps, worst hold -8.6 ps, alone
    eco: 366 cells new, moved or resized, 46 Vt swaps, 711 nets routed again
    eco after repair: func SS, worst setup -7.2 ps, worst hold -3.1 ps, alone
    eco after repair: func TT, worst setup 144.6 ps, worst hold -28.6 ps, alone
    eco after repair: func FF, worst setup 197.1 ps, worst hold -46.6 ps, alone
    eco after repair: shift FF, worst setup 793.5 ps, worst hold 5.5 ps, alone

The ECO's routing took 1 h 18 min (peak 36.9 GB) and ended its 8th iteration
with 15 violations, the same places that the detailed route left: M3 spacing
from eight signal nets to VSS and shorts to VDD or VSS, five of them on the
gated clock net ``clonenet_1__37959_``. Functional hold at FF got worse in the
ECO (-8.6 to -46.6 ps); the cause was not traced.

Vt stage and final layout
-------------------------

::

    eco after pass 3: func SS, worst setup 17.4 ps, worst hold 25.3 ps, alone
    eco after pass 3: func FF, worst setup 201.6 ps, worst hold -25.6 ps, alone
    eco vt: 94 cells changed their Vt

Own checks on the final layout
------------------------------

::

    PASS sca_top: worst setup slack 17.4 ps                      (flat timing, SS)
    PASS g_tile[*].u_tile request_grant_pop and accumulate, 0 exceptions (all eight tiles)
    FAIL sca_top: worst hold slack -25.6 ps                      (flat timing, FF)
         job_scale[90]$_DFF_P_ to job_scale[91]$_DFF_P_
    PASS g_tile[*].u_tile skew: 38.2 ps, limit 80 ps
         tiles' registers 515.8 to 564.0 ps, the top's 7,304 at 451.4 to 607.5 ps
    FAIL skew over both levels: 156.1 ps, limit 100 ps          (SS)
    FAIL sca_top insertion delay: 607.5 ps, limit 595 ps         (SS; 457.0 ps at FF)
    PASS sca_top utilization: 53.4% of 264855 um2 core, target 53%, 52 to 54% allowed
    PASS sca_top SLVT share: 7.2% SLVT (4153 of 57761 cells), limit 35%
    PASS scan shift: 36 chains, longest 2435 flops
    PASS reset xcheck: 7 control outputs known from reset on     (top netlist)
    PASS views lef: sca_tile with 362 signal pins and supply pins {VSS VDD}

Flat timing and the tile's views now agree: the flat SS setup (17.4 ps) equals
the Vt stage's figure on the views, where the last hand-off read -91.8 ps flat.
The Liberty sessions of the views-load check left no verdict in its output and
were not read.

Sign-off
--------

``signoff run signoff/sca_top.toml --record`` on this layout stopped with
SIGNOFF ERROR: a second list of open items (``tb/pending``, added in commit
f6c9645) stood beside ``signoff/pending``. The list was removed; sign-off was
not run again in this session. Its items stand in the README.
