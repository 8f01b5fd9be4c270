Wide derivative closure
=======================

The derivative was laid out in the working build at 8 threads, each run from
the stage that changed. Tile runs finished in about a minute and top runs in
about 5 minutes. Figures marked "flow" are the router's own on extracted
wires after the ECO stage, "flat" figures come from ``make BUILD=wide
flat-timing REPORT_LAYOUT=final`` with the flow's extraction
(``REPORT_EXTRACTION=flow``) unless marked "sign-off extraction", and
"sign-off" figures from ``signoff run`` in the working build. The same
flows rebuilt the 1,000 MHz and 1,150 MHz tiles and tops in the working
build with release 1.4's DEF and GDS, by the checksums of
``flow/release_1_4.sha256``.

Tile
----

One run: the 1,000 MHz tile's netlist (synthesis gave the same file), on a
core 1.70 times as high as wide, so 45.792 x 77.760 um (3,560.8 um2), with
every pin placed by name. It routed at 61.1% utilization with setup +19.6 ps
at SS and hold +6.9 ps at FF (flow). Its first sign-off run passed every
check but ``record``, which has no row for a new configuration until a run
with ``--record``.

Top
---

Each run is the top of 435.888 x 216.540 um on that tile.

=== ============================================ ====== ========= ========== ============== =============
run change                                       cells  setup SS  hold FF    flat hold FF   stall, worst
                                                        (flow)    (flow)                    row (setup)
=== ============================================ ====== ========= ========== ============== =============
1   pins by name, the speed grades' placement    --     +65.3     --         --             +216.3
                                                        (placed)                            (placed)
2   stall registers between their tiles' stall   20,679 +23.7     +5.1       -1.4, 53 ends  +373.1
    pins                                                                                    (placed),
                                                                                            +377.5 (flat)
3   port padding margin 20 ps                    20,991 +41.4     +5.3       +2.0           --
4   port padding margin 30 ps                    21,247 +40.4     +5.4       +0.9           --
5   routed hold margin 10 ps (padding 10 ps)     21,010 +24.9     +10.0      +3.5; +1.4     --
                                                                             (sign-off
                                                                             extraction)
6   routed hold margin 15 ps                     22,635 +24.5     +15.1      +6.9           --
7   routed hold margin 12 ps                     21,389 +25.6     +12.0      +6.8           --
=== ============================================ ====== ========= ========== ============== =============

Cells are the top's own, taps (2,212) included, after the ECO stage.

Run 1 placed the pins by name and kept the speed grades' flow. Placement
left all eight stall registers (``stall_tile_q[c]``, one for each tile
column) beside the stall logic in the middle of the die, at x = 226 to
234 um, and each drove its two tiles' stall pins from there, up to 170 um
away: the stall into tiles 14 and 15 had +216.3 ps at placement, against
release 1.2's margin of 250 ps, which the plan's reading had estimated at
about +255 ps for the far tiles. The path was the register's own output
(175.5 ps into 15 fF), an inverter and a buffer. Run 2 places each register
in the middle of the spine between its tiles' stall pins, held there through
the scan stitch and the incremental placement; the registers' input path
from the stall logic had +246.6 ps at placement with the registers in the
middle, so it takes the long wire. The worst stall row at placement rose to
+373.1 ps, and to +377.5 ps setup and +125.5 ps hold on the final layout.

Run 2's flat timing at FF found 53 ports' hold paths under zero (worst
-1.4 ps, ``loc_data[262]`` into ``p0_data[262]``) where the top's own timing
read +5.1 ps. The port budgets count from the register nearest the mean
clock arrival. Runs 3 and 4 raised the margin to which the ports are
padded; the worst flat path moved to the west port registers near the west
edge, whose clock arrives latest, and did not improve, because those ports
already take the largest delay cell (HB4xp67, 37.6 ps) and the rest of their
need is left to the hold repair at the routed margin of 5 ps. Runs 5 to 7
raise that margin instead. On runs 2 and 5 flat timing read 6.5 ps under the
top's own, and on run 5 sign-off's extraction read 2.1 ps under the flow's
(+1.4 against +3.5 ps). A margin of 15 ps added 1,625 cells to run 5's,
which with the placed cells of the 1,000 MHz top about 1,900 under the
flow's count would have left about 20,400 placed cells, over the goal of
19,800. Run 7, at 12 ps, is the layout signed off; the padding margin is
back at 10 ps. Its sign-off read the top's hold at FF at +1.6 ps
(``loc_data[285]`` into ``p0_data[285]``), where the flow had read +12.0 ps.

A probe on run 7's final layout then found the cause of the gap (timing of
``loc_data[285]`` on the flow's extraction, one session with both corners
loaded and one with FF alone): the register that the port budgets count
from, the one nearest the mean clock arrival, is another with both corners
loaded, as in every flow session, than with FF alone, as sign-off and flat
timing run. Its arrival at FF is 235.9 ps in the first and 222.2 ps in the
second, and the path's hold slack +12.5 ps and -1.2 ps. The flow's port
padding and hold repair therefore aim at a reference 13.7 ps late on this
layout. Padding against the reference of FF alone was not tried; the
raised routed margin stands in for it.

The release run's figures of the tile and of run 7 are in the run record
"Release 1.5".
