First routed tile and its sign-off
==================================

State: commit "Four scan chains per tile for balanced top chains" with the
four-chain flow and the new routing stages in the working tree, run with
``make tile-final`` (30 s from synthesis on 8 threads), then ``signoff run
signoff/psr_tile.toml`` three times.

The stages after the tree are global routing with repair on its estimates
(setup at SS, hold at FF to the 6 ps margin), detailed routing on M2 to M6,
the antenna check, fillers, and the final database with its DEF, netlist,
SPEF, SDC and GDS. The views for the top are written from the final database
with extracted parasitics, one corner a session.

=============================== ======== ======== ======== ========
figure                          tree     global   detailed final
=============================== ======== ======== ======== ========
setup at SS (ps)                +27.0    +19.4    +18.4    +18.4
hold at FF (ps)                 +7.2     +7.4     +6.3     +6.3
hold buffers added              572      186      --       --
overflow                        --       0        --       --
router violations               --       --       0        0
cells (no fillers)              13,251   13,437   13,437   13,437
=============================== ======== ======== ======== ========

Global routing left 3 tracks of overflow after its first pass and none after
one more round, with M3 and M5 the fullest at 30%. Detailed routing was clean
after the fifth iteration. The clock arrives at the flops between 170 and
218 ps at SS (mean 195.7 ps, against the tile's 250 ps) and between 93 and
124 ps at FF. The constraints set no slew limit on clock paths, and
sign-off's own clock check passed at 26.9 ps.

Two messages of the router had to be let through in the tools' hooks. The
technology LEF gives M5 and Pad density rules that only metal fill could
meet, and the kit's deck has no density rule. ASAP7's LEF has no antenna
rules, so the antenna check is empty. The first fill stopped because only
RVT fillers were listed and gaps next to LVT cells need LVT ones.

The first whole sign-off run failed one check::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for psr_tile: run once with --record, and commit it

Every other check passed, so the second run recorded the figures
(``--record``, SIGNOFF PASS) and the third compared against them.

=============================== ===========
sign-off figure                 value
=============================== ===========
setup slack (SS)                +24.8 ps
hold slack (FF)                 +5.4 ps
clock latency, skew (SS)        194.8, 15.6 ps
port skew                       7.1 ps
clock slew                      26.9 ps
cell area                       2,071.4 um2
utilization                     60.8%
power, static drop              6.235 mW, 0.25%
router violations               0
=============================== ===========

The worst hold path runs from ``west_data[45]`` into the bypass store
(+5.4 ps at FF). It rests on the tile's input budget of 0 ps minimum delay,
so the top's flat timing decides whether it holds there. The KLayout deck ran
on 36 of the 44 windows of 10 um, and 12,741 markers of 11 rules that stock
blocks also break were not judged. LVS traced metal and vias only, since the
kit has no LVS deck.

The routed tile is drawn in ``runs/psr_tile_route.png`` (``make
tile-draw-routed``, from the final DEF of this layout), with its datapath pins
at the top edge, which faces the spine in the lower row.
