Release 1.5
===========

Release 1.5 is commit 2d1573f: the wide derivative (``psr_tile_wide``,
``psr_top_wide``) as a third build beside the 1,000 MHz and 1,150 MHz
grades of release 1.4, all from one set of sources (specification, Wide
derivative). The run was, in a clean clone of 2d1573f with an empty build
folder, at 8 threads a flow stage::

    make signoff

``make signoff`` (``scripts/signoff.sh``) built the three builds side by side
after the check of the grade's design files, signed off every level, the
derivative's with ``--release``, with at most two top sign-offs at once,
ran each build's own checks, then ``make handoff`` for every build and
``make release-kept``. It started at 12:01:30 and ended at 13:52:23
(6,653 s) with ``signoff: 6 passed, 0 failed``.

Whole sign-off
--------------

============================================ ================ ================ =================
step                                         1,000 MHz        1,150 MHz        wide derivative
============================================ ================ ================ =================
tile to GDS                                  passed, 66 s     passed, 78 s     passed, 64 s
top to GDS                                   passed, 166 s    passed, 173 s    passed, 168 s
tile sign-off                                SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS
                                             1,460 s          1,468 s          (``--release``),
                                                                               2,185 s
top sign-off                                 SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS
                                             2,679 s          2,689 s          (``--release``),
                                                                               3,458 s with its
                                                                               wait for a slot
flat timing, stall and clock reports         passed, 114 s    passed, 115 s    passed, 103 s
scan shift                                   passed, 81 s     passed, 82 s     passed, 82 s
four-state reset check                       passed           passed           passed
floorplan checks and pin tests               passed, 8 s      passed, 8 s      passed, 13 s
spare cells                                  passed, 24 s     passed, 22 s     passed, 22 s
scan input fanout proof and its test         passed, 131 s    passed, 122 s    passed, 205 s
SLVT share                                   passed, 16 s     passed, 14 s     passed, 18 s
============================================ ================ ================ =================

Then ``make handoff`` (327 s) wrote 22 views into ``build/handoff`` and
``build/handoff_1150`` and 24 into ``build/handoff_wide`` (the 22 and the
pin lists of both levels), each listed in its manifest, and checked the
speed grades' top LEF and bump list against release 1.2's checksums
(``psr_top.lef: OK``, ``psr_top.bumps.tsv: OK`` for both). ``make
release-kept`` compared the final DEF and GDS of the speed grades' tiles and
tops and every view of their manifests with release 1.4's SHA-256::

    release_checksums: 52 of 52 files equal flow/release_1_4.sha256; passed

Release bars
------------

===================== ============ ============================================
configuration         verdict      checks
===================== ============ ============================================
``psr_tile_wide``     SIGNOFF PASS 28 passed; frozen, macros, antenna, rebuilt,
                                   levels and faults not applicable
``psr_top_wide``      SIGNOFF PASS 30 passed; frozen, antenna, rebuilt and
                                   faults not applicable
``psr_tile``          SIGNOFF PASS 28 passed (without ``--release``)
``psr_top``           SIGNOFF PASS 30 passed (without ``--release``)
``psr_tile_1150``     SIGNOFF PASS 28 passed (without ``--release``)
``psr_top_1150``      SIGNOFF PASS 30 passed (without ``--release``)
===================== ============ ============================================

The speed grades' layouts are release 1.4's, whose ``--release`` runs are in
the run record "Release 1.4"; here they ran without the flag (R30).

Figures
-------

From the sign-off reports of the run (``report.json`` of each level) and
``make reports REPORT_LAYOUT=final`` of each build:

====================================== ===================== ===================== =====================
figure                                 1,000 MHz             1,150 MHz             wide derivative
====================================== ===================== ===================== =====================
setup at SS, hold at FF, tile          +24.8, +5.4 ps        +18.0, +8.5 ps        +27.7, +5.6 ps
setup at SS, hold at FF, top           +34.4, +3.4 ps        +10.2, +3.3 ps        +36.7, +1.6 ps
flat, setup at SS, hold at FF          +24.6, +4.2 ps        +8.1, +3.3 ps         +22.1, +3.3 ps
flat, shift mode, setup SS, hold FF    +391.2, +4.2 ps       +256.4, +3.3 ps       +385.3, +3.3 ps
stall, worst row, setup and hold       +282.5, +160.7 ps     +207.5, +137.9 ps     +389.1, +122.5 ps
clock insertion and skew, flat (SS)    464.4, 34.9 ps        474.1, 31.9 ps        441.7, 34.0 ps
clock insertion and skew, flat (FF)    275.9, 26.9 ps        278.1, 23.4 ps        261.9, 22.2 ps
static drop per rail, tile plus top    1.30% VDD, 1.35% VSS  1.52% VDD, 1.53% VSS  1.72% VDD, 1.62% VSS
workload power at TT, whole design     297.90 mW             347.98 mW             298.95 mW
top's own cells                        18.66 mW              --                    20.22 mW
placed cells, top                      17,987                19,701                19,145
SLVT share, tile, top, whole design    0%, 0%, 0%            7.9%, 5.9%, 7.8%      0%, 0%, 0%
tile utilization                       60.8%                 61.5%                 61.1%
die area, tile and top                 3,596.2, 93,198.4 um2 3,596.2, 93,198.4 um2 3,560.8, 94,387.2 um2
outline of the top                     1.34 to 1             1.34 to 1             2.01 to 1
merge rate, latency                    100%, 13 cycles       100%, 13 cycles       100%, 13 cycles
mutants, top (all, control)            96.7%, 95%            96.7%, 95%            96.7%, 95%
mutants, tile (all, control)           93.3%, 75%            93.3%, 75%            93.3%, 75%
====================================== ===================== ===================== =====================

The derivative's worst flat paths are a tile's adder at SS (``b1_sum[24]``
to ``a1_shift[1]`` in ``g_tile[5]``) and ``loc_data[285]`` into
``p0_data[285]`` at FF, the port path that the top's own sign-off also reads
at its worst (+1.6 ps; run record: Wide derivative closure). The static drop
of the derivative is 0.42% VDD and 0.44% VSS in the tile and 1.29% and
1.18% in the top, within 1% and 2%.

The 1,000 MHz grade's static drop here (1.30% VDD, 1.35% VSS, the top's
share 1.04% and 1.06%) is what release 1.4's own run gave as well; release
1.4's README and record stated 1.25% and 1.29% (top 0.99% and 1.00%), which
were not that run's figures. Both are corrected to the run's.

Power of the derivative's top
-----------------------------

``make BUILD=wide power-classes`` with the 1,000 MHz top's columns beside
(``POWER_CLASSES_BEFORE``; both sign-off power runs and buffer lists of
this clone), as the specification derives the goal of 21.0 mW (Wide
derivative, R31):

=================== ========== ========== ======= ======= =========
class               1000 cells wide cells 1000 mW wide mW change mW
=================== ========== ========== ======= ======= =========
hold, input ports   2,002      2,275      0.26    0.37    +0.11
hold, elsewhere     57         275        0.01    0.03    +0.03
repeaters           2,805      3,540      6.07    7.55    +1.48
port buffers        3,255      3,255      1.81    1.97    +0.16
clock tree          343        305        3.33    3.16    -0.17
spare cells         154        154        0.02    0.02    -0.00
logic and registers 9,371      9,341      7.17    7.13    -0.04
all                 17,987     19,145     18.66   20.22   +1.57
=================== ========== ========== ======= ======= =========

The repeaters rose by 1.48 mW, against the forecast of about 1.4 mW, most of
it on the east bus (+1.11 mW), the west bus (+0.23 mW) and the broadcast
(+0.13 mW). The clock tree fell by 0.17 mW where the forecast had 0.1 to
0.4 mW more: the derivative's tiles are shorter and its tree has 38 fewer
buffers. The hold cells rose by 0.14 mW with the derivative's larger routed
hold margin, which the forecast had not counted. The buffer class limits of
release 1.2 are targets of the 1,000 MHz top alone (``make
top-buffer-classes`` reports the derivative's 2,275 and 275 hold cells over
the 1,000 MHz limits of 2,171 and 85, and is not one of its targets).

Pins
----

Every one of the derivative's 1,033 west link pins has its east partner at
the same y and on the same layer (``make BUILD=wide top-check-floorplan``,
check "link alignment"), and the placed pins of both levels equal the pin
lists ``flow/psr_tile/pins_wide.tsv`` (314 pins) and
``flow/psr_top/pins_wide.tsv`` (3,260 pins); ``make BUILD=wide
tile-pin-test top-pin-test`` showed both checks failing on copies with one
pin moved. The bump list has 78 bumps, 39 of each supply.

Not run or not covered
----------------------

As in release 1.4, DRC ran on sampled windows (194 of the derivative top's
968), LVS traced metal and vias because the kit has no LVS deck,
equivalence compared only with ``scan_en`` and ``test_mode`` at 0, crosstalk
was not analyzed, the banks have a typical-only view, the static drop is
computed with every M9 pin shape of the top as a source, and capture mode is
untimed. The ECO pictures of ``eco/eco.mk``, whose viewer now runs with
``-exit`` and a time-out, were not drawn, since no ECO is built at this
commit.
