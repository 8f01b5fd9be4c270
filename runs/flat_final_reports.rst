Flat timing and reports of the final layouts
============================================

State: commit 0c2323b, both levels signed off (run records "First routed tile
and its sign-off" and "First routed top and its sign-off"), then ``make
reports REPORT_LAYOUT=final`` (54 s on 4 threads). The reports read sign-off's
final netlists of both levels and the parasitics that sign-off extracted at
each corner, each tile instance's by its path, so the whole design of 236,519
cells is timed flat with the clocks propagated through both trees.

Flat timing
-----------

========== ======= ================================================ =========
mode       corner  worst path                                       slack
========== ======= ================================================ =========
func       SS      ``p1_local[36]`` to ``m1_product_low[31]`` in    +24.5 ps
                   ``g_tile[8]`` (setup)
func       FF      ``entry_data[41]`` of store entry 13 to the scan +6.6 ps
                   input of entry 2, in every tile (hold)
shift      SS      ``rst_n`` to ``loc_ready`` (setup)               +417.6 ps
shift      FF      as func FF (hold)                                +6.6 ps
========== ======= ================================================ =========

No endpoint fails in any session. The tile alone had its worst hold, +5.4 ps,
from ``west_data[45]`` into the store, resting on an input budget of 0 ps.
Flat, no path from the west port into a store entry is among the 20 worst
hold endpoints of ``clk``, whose slacks run from +6.6 to +6.9 ps, so that
path holds with at least +6.9 ps where the tile stands.

Stall into every tile
---------------------

=========== ================ ========== =========
tile        stall register   setup SS   hold FF
=========== ================ ========== =========
worst       ``stall_tile_q`` +306.1 ps  +149.0 ps
            (``g_tile[10]``,
            ``g_tile[5]``)
best        ..               +455.2 ps  +201.8 ps
=========== ================ ========== =========

The setup endpoint in every tile is the clock gate of the multiplier stage
and the hold endpoint the gate of the control registers. Every tile takes the
registered stall in one cycle with at least 306 ps in hand.

Clock
-----

========= ============= ============ ============ ==========
corner    flops         mean arrival insertion    skew
========= ============= ============ ============ ==========
SS        48,308        445.9 ps     473.9 ps     47.2 ps
FF        48,308        263.3 ps     279.0 ps     30.6 ps
========= ============= ============ ============ ==========

Insertion is within the 595 ps cap and skew within 100 ps at every flop of
every instance. The tiles in the columns of the middle plain channel
(``g_tile[4]``, ``[5]``, ``[12]``, ``[13]``) see the clock about 12 ps later
than the others at FF, and the top's own registers spread over 26 ps.

Other targets
-------------

============================ ======================== ========
target                       figure                   verdict
============================ ======================== ========
SLVT share                   0% of every level        PASS
tile utilization             60.8%                    PASS
outline                      352.9 x 264.1 um, 1.34:1 PASS
static drop, tile plus top   VDD 0.26 + 1.05 = 1.31%, PASS
                             VSS 0.29 + 1.06 = 1.35%
============================ ======================== ========

The SRAM banks have a typical view only, so every path into or out of a bank
is an estimate at SS and FF.
