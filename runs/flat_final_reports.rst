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

No endpoint fails in any session. The path from ``rst_n`` to ``loc_ready``,
bounded to 1,000 ps less the 350 ps output budget, arrives at 232.4 ps at SS
in both modes (``make reports`` at 24d8085, the same layouts). The tile alone had its worst hold, +5.4 ps,
from ``west_data[45]`` into the store, resting on an input budget of 0 ps.
Flat, no path from the west port into a store entry is among the 20 worst
hold endpoints of ``clk``, whose slacks run from +6.6 to +6.9 ps, so that
path holds with at least +6.9 ps where the tile stands.

Stall and clock per instance
----------------------------

The stall and clock reports are generated per instance and kept in
``runs/stall_report.rst`` ("Stall into every tile") and
``runs/clock_report.rst`` ("Clock insertion and skew"). They were made by
``make reports REPORT_LAYOUT=final REPORT_THREADS=4`` at commit 24d8085 on
the same final layouts and sign-off parasitics, which gave the same flat
figures as above, and copied by ``make record-reports REPORT_LAYOUT=final``.
That target refuses a report whose heading shows a checkout with changes.

The stall reaches twelve clock gate enables in every tile. Its worst setup at
SS is +306.1 ps into ``g_tile[10]`` from ``stall_tile_q[5]``, and its worst
hold at FF is +149.0 ps into ``g_tile[5]`` from ``stall_tile_q[2]``, so every
tile takes the registered stall in one cycle.

================ ============ ============ ==========
clock, corner    flops        insertion    skew
================ ============ ============ ==========
``clk``, SS      48,308       473.9 ps     47.2 ps
``clk``, FF      48,308       279.0 ps     30.6 ps
``hclk``, SS     113          140.9 ps     1.7 ps
``hclk``, FF     113          77.2 ps      1.4 ps
================ ============ ============ ==========

Insertion is within the 595 ps cap and skew within 100 ps at every flop of
every instance. The latest ``clk`` flop at SS is one of the top's own
registers, and at FF one in ``g_tile[4]``. The tiles in the columns of the middle plain channel (``g_tile[4]``, ``[5]``,
``[12]``, ``[13]``) see the clock about 12 ps later than the others at FF.

The bank clock pins are listed apart. At FF the banks of the even tile
columns lead the flops' mean arrival by 42 ps, close to the 40 ps that the
specification sets (Clock tree), but those of the odd columns (``g_tile[2]``,
``[3]``, ``[6]``, ``[7]`` and so on) lead by 54 to 59 ps. At SS the leads are
52 to 53 ps and 94 to 98 ps. Every path into and out of a bank meets setup
and hold in the flat timing above with these offsets, but the offset chains
are less even than the specification describes.

Both reports were seen to fail on a tightened limit, each with its report
still written and a non-zero exit from make:

=================================================== ==========================================
command (with ``REPORT_LAYOUT=final``, own folder)  result
=================================================== ==========================================
``make stall-report REPORT_SLACK_MARGIN=150``       FAILED: hold +149.0 ps into ``g_tile[5]``
                                                    and +149.9 ps into ``g_tile[9]``
``make clock-report CLOCK_INSERTION_LIMIT=470``     FAILED: ``clk`` insertion 473.9 ps and
``CLOCK_SKEW_LIMIT=40``                             skew 47.2 ps at SS
=================================================== ==========================================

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
