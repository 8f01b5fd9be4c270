Geneseo-PSR releases
====================

Later releases are described in the README.

Releases 1.0 to 1.3 build the fabric at 1.0 GHz, as sixteen instances of
``psr_tile`` in ``psr_top``, release 1.4 adds the 1,150 MHz speed grade,
release 1.5 the wide derivative, and release 1.6 mends the configuration
capture. Each is built from its own commit:

======= ======= ==============================================================
release commit  change
======= ======= ==============================================================
1.6     fe01b01 the configuration capture mended, the tops of all three builds
                laid out again
1.5     2d1573f the wide derivative beside both speed grades, from one set of
                sources
1.4     d0a4b69 the 1,150 MHz speed grade beside the 1,000 MHz grade, from one
                set of sources
1.3     a8ea3ce ``STATUS.WEST_ORDER`` and ``PARAMS.REVISION``, in metal alone
                on release 1.2's final top
1.2     d4f8cf7 release 1.1's function in the sources, the top laid out anew
                with release 1.0's pins
1.1     b328e4c ``ORDER_COUNT`` counts rows, with new cells on release 1.0's
                routed top
1.0     5fd8109 the implementation closed at the frozen RTL and outline
======= ======= ==============================================================

The RTL was frozen before release 1.0, at commit 3a0a3f2 (RTL freeze below).

Release 1.6
-----------

Release 1.6 is commit fe01b01: release 1.5's three builds with the mended
configuration capture. The core captures a copy of ``CHAIN.FIRST`` and
``SLICES`` that stands still while it can still see the enable, also through
a lone ``hresetn`` (specification, Configuration and enable). The tops of all
three builds were laid out again from the changed RTL; the tiles' sources did
not change. From a clean checkout of fe01b01, ``make signoff`` built all
three builds and passed every step (``signoff: 6 passed, 0 failed``, 3,213
s): SIGNOFF PASS with ``--release`` for ``psr_top``, ``psr_top_1150``,
``psr_top_wide`` and ``psr_tile_wide``, and SIGNOFF PASS for ``psr_tile`` and
``psr_tile_1150``; ``make handoff`` wrote every build's views with the speed
grades' top LEF and bump list equal to release 1.2's, and ``make
release-kept`` found the speed grades' tile layouts and tile views equal to
release 1.4's, 24 of 24 files by SHA-256 (run record: Release 1.6).

One target was open: the 1,000 MHz top had 86 hold cells outside its input
ports, one over release 1.2's limit of 85, which ``signoff/pending`` held
open. Release 1.7 lays that top out again (run record "Release 1.7").

Targets of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

Every figure comes from the release run on a clean checkout of fe01b01
(run record: Release 1.6). The flat, stall and clock figures are from ``make
reports REPORT_LAYOUT=final``, the SLVT share from ``make slvt-share``, the
buffer classes from ``make top-buffer-classes``, the rest from ``signoff
run`` (with ``--release`` for every top and the derivative's tile).

========================================== ===================== ==================== ==================== ====================
target                                     limit                 1,000 MHz            1,150 MHz            wide derivative
========================================== ===================== ==================== ==================== ====================
sign-off, tile and top                     SIGNOFF PASS          PASS, PASS           PASS, PASS           PASS, PASS
                                                                 (top ``--release``)  (top ``--release``)  (``--release``)
core clock period                          1.0 ns, 0.869 ns      1.0 ns               0.869 ns             1.0 ns
flat timing, setup at SS, hold at FF       no violation          +23.5, +4.5 ps       +17.8, +4.8 ps       +22.1, +5.6 ps
setup at SS, hold at FF, tile              no violation          +24.8, +5.4 ps       +18.0, +8.5 ps       +27.7, +5.6 ps
setup at SS, hold at FF, top               no violation          +27.1, +4.5 ps       +26.9, +3.2 ps       +76.6, +10.9 ps
stall into every tile instance, flat       +250, +100 ps (1,000  +326.9, +155.7 ps    +175.5, +148.0 ps    +388.4, +122.9 ps
                                           MHz, wide); met
                                           (1,150 MHz)
clock insertion, flat, every flop          at most 595 ps        457.4 ps (SS)        473.2 ps (SS)        440.9 ps (SS)
clock skew, flat, every flop               at most 100 ps        28.6 ps (SS)         27.7 ps (SS)         31.6 ps (SS)
static drop, tile plus top, per rail       at most 3%            1.30% VDD, 1.35% VSS 1.52% VDD, 1.52% VSS 1.72% VDD, 1.62% VSS
top's share of the drop                    at most 2%            1.04% VDD, 1.06% VSS 1.20% VDD, 1.22% VSS 1.29% VDD, 1.18% VSS
tile's share of the drop                   at most 1%            0.26% VDD, 0.29% VSS 0.32% VDD, 0.30% VSS 0.42% VDD, 0.44% VSS
SLVT share, tile, top, whole design        at most 32% each      0%, 0%, 0%           7.9%, 7.8%, 7.9%     0%, 0%, 0%
tile utilization                           at most 62%           60.8%                61.5%                61.1%
power at TT (workload), whole design       at most 350 mW        297.9 mW (no limit)  347.7 mW             299.1 mW
                                           (1,150 MHz), 304 mW
                                           (wide)
power at TT (workload), top's own cells    at most 19.89 mW      18.67 mW             --                   20.42 mW
                                           (1,000 MHz), 21.0 mW
                                           (wide)
placed cells of the top                    at most 19,800 at     18,378               19,434               19,577
                                           1,000 MHz and wide
setup at SS, top                           at least +25 ps at    +27.1 ps             --                   +76.6 ps
                                           1,000 MHz and wide
hold cells of the top, at the input ports  at most 2,171 and 85  2,155 and 86 (open)  --                   --
and elsewhere                              at 1,000 MHz
merge rate, sustained (workload run)       at least 100%         100%                 100%                 100%
merge latency without contention           at most 14 cycles     13 cycles            13 cycles            13 cycles
scan, reset, floorplan and spare checks    pass                  pass                 pass                 pass
die area, tile                             at most 3,597 um2     3,596.2 um2          3,596.2 um2          3,560.8 um2
die area, top                              at most 93,199 um2,   93,198.4 um2         93,198.4 um2         94,387.2 um2
                                           96,000 um2 (wide)
outline of the top                         1.3:1; 1.9 to 2.1:1   1.34 to 1            1.34 to 1            2.01 to 1
                                           (wide)
plain channels between tiles               at most 12 um         4.34, 8.66, 4.34 um  4.34, 8.66, 4.34 um  4.34, 8.66, 4.34 um
east link pins at their west partners' y   every pair (wide)     --                   --                   1,033 of 1,033
top's LEF and bump list                    release 1.2's         equal                equal                its own, 78 bumps
tile layouts and tile views                release 1.4's         equal                equal                --
mutants caught, top (all, control)         at least 85%, 70%     96.7%, 95%           96.7%, 95%           96.7%, 95%
mutants caught, tile (all, control)        at least 85%, 70%     93.3%, 75%           93.3%, 75%           93.3%, 75%
line and branch coverage, top              at least 90%          100%, 99.5%          100%, 99.5%          100%, 99.5%
DRC, LVS, routing                          clean                 clean                clean                clean
========================================== ===================== ==================== ==================== ====================

The notes under the targets of release 1.5 hold for release 1.6 as well.
Release 1.6 is built by ``make signoff`` and ``make handoff`` at its own
commit fe01b01. Its release run's figures are in the run record "Release
1.6".

Release 1.5
-----------

Release 1.5 is commit 2d1573f: the wide derivative beside the two speed
grades of release 1.4, all three built from one set of sources. From a clean checkout of it,
``make signoff`` built all three builds and passed every step (``signoff: 6
passed, 0 failed``, 6,653 s): SIGNOFF PASS for ``psr_tile_wide`` and
``psr_top_wide`` with ``--release``, and for ``psr_tile``, ``psr_top``,
``psr_tile_1150`` and ``psr_top_1150``; ``make handoff`` wrote every build's
views, and ``make release-kept`` found the speed grades' DEF, GDS and
hand-off views equal to release 1.4's, 52 of 52 files by SHA-256 (run
record: Release 1.5). Every target below was met, and nothing stands in
``signoff/pending``.

The derivative is the 1,000 MHz grade on a top of 435.888 x 216.540 um
(2.01 to 1) with its own pins: every signal pin placed by name, and each
east link pin at the y and on the layer of its west partner (specification,
Wide derivative). Its hand-off views are described in the integration
notes (Release 1.5).

Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Every figure comes from the release run on a clean checkout of 2d1573f
(run record: Release 1.5). The flat, stall and clock figures are from ``make
reports REPORT_LAYOUT=final``, the SLVT share from ``make slvt-share``, the
rest from ``signoff run`` (with ``--release`` for the derivative). The two
speed grades' figures are those of release 1.4's own run, since their
layouts are release 1.4's by checksum; the 1,000 MHz grade's static drop
corrects what release 1.4's README stated (Geneseo-PSR releases, Release
1.4).

========================================== ===================== ==================== ==================== ====================
target                                     limit                 1,000 MHz            1,150 MHz            wide derivative
========================================== ===================== ==================== ==================== ====================
sign-off, tile and top                     SIGNOFF PASS          PASS, PASS           PASS, PASS           PASS, PASS
                                                                                                           (``--release``)
core clock period                          1.0 ns, 0.869 ns      1.0 ns               0.869 ns             1.0 ns
flat timing, setup at SS, hold at FF       no violation          +24.6, +4.2 ps       +8.1, +3.3 ps        +22.1, +3.3 ps
setup at SS, hold at FF, tile              no violation          +24.8, +5.4 ps       +18.0, +8.5 ps       +27.7, +5.6 ps
setup at SS, hold at FF, top               no violation          +34.4, +3.4 ps       +10.2, +3.3 ps       +36.7, +1.6 ps
stall into every tile instance, flat       +250, +100 ps (1,000  +282.5, +160.7 ps    +207.5, +137.9 ps    +389.1, +122.5 ps
                                           MHz, wide); met
                                           (1,150 MHz)
clock insertion, flat, every flop          at most 595 ps        464.4 ps (SS)        474.1 ps (SS)        441.7 ps (SS)
clock skew, flat, every flop               at most 100 ps        34.9 ps (SS)         31.9 ps (SS)         34.0 ps (SS)
static drop, tile plus top, per rail       at most 3%            1.30% VDD, 1.35% VSS 1.52% VDD, 1.53% VSS 1.72% VDD, 1.62% VSS
top's share of the drop                    at most 2%            1.04% VDD, 1.06% VSS 1.20% VDD, 1.22% VSS 1.29% VDD, 1.18% VSS
tile's share of the drop                   at most 1%            0.26% VDD, 0.29% VSS 0.32% VDD, 0.30% VSS 0.42% VDD, 0.44% VSS
SLVT share, tile, top, whole design        at most 32% each      0%, 0%, 0%           7.9%, 5.9%, 7.8%     0%, 0%, 0%
tile utilization                           at most 62%           60.8%                61.5%                61.1%
power at TT (workload), whole design       at most 350 mW        297.9 mW (no limit)  348.0 mW             298.9 mW
                                           (1,150 MHz), 304 mW
                                           (wide)
power at TT (workload), top's own cells    at most 19.89 mW      18.66 mW             --                   20.22 mW
                                           (1,000 MHz), 21.0 mW
                                           (wide)
placed cells of the top                    at most 19,800 at     17,987               19,701               19,145
                                           1,000 MHz and wide
setup at SS, top                           at least +25 ps at    +34.4 ps             --                   +36.7 ps
                                           1,000 MHz and wide
merge rate, sustained (workload run)       at least 100%         100%                 100%                 100%
merge latency without contention           at most 14 cycles     13 cycles            13 cycles            13 cycles
scan, reset, floorplan and spare checks    pass                  pass                 pass                 pass
die area, tile                             at most 3,597 um2     3,596.2 um2          3,596.2 um2          3,560.8 um2
die area, top                              at most 93,199 um2,   93,198.4 um2         93,198.4 um2         94,387.2 um2
                                           96,000 um2 (wide)
outline of the top                         1.3:1; 1.9 to 2.1:1   1.34 to 1            1.34 to 1            2.01 to 1
                                           (wide)
plain channels between tiles               at most 12 um         4.34, 8.66, 4.34 um  4.34, 8.66, 4.34 um  4.34, 8.66, 4.34 um
east link pins at their west partners' y   every pair (wide)     --                   --                   1,033 of 1,033
top's LEF and bump list                    release 1.2's         equal                equal                its own, 78 bumps
layouts and hand-off views                 release 1.4's         equal                equal                --
mutants caught, top (all, control)         at least 85%, 70%     96.7%, 95%           96.7%, 95%           96.7%, 95%
mutants caught, tile (all, control)        at least 85%, 70%     93.3%, 75%           93.3%, 75%           93.3%, 75%
line and branch coverage, top              at least 90%          100%, 99.4%          100%, 99.4%          100%, 99.4%
DRC, LVS, routing                          clean                 clean                clean                clean
========================================== ===================== ==================== ==================== ====================

The 1,150 MHz grade times ``hclk`` at 1.738 ns, twice its core period, as
the bench runs it, and its SDC makes the setup paths from ``scan_in`` false
in ``func``, where a scan input reaches only SI pins (specification, Speed
grades). The wide derivative takes the 1,000 MHz grade's netlists and
constraints (specification, Wide derivative). The sign-off DRC runs on a
sample of windows and leaves out the rules that stock cells break, LVS
traces metal and vias only because the kit has no LVS deck, and nothing
analyzes crosstalk. The SRAM banks have a typical-only timing view, so every
figure of a path into or out of a bank, and the banks' power, is an
estimate.

The stall into each tile instance and the clock insertion and skew of every
instance at SS and FF are in the generated reports "Stall into every tile"
and "Clock insertion and skew" in ``runs/``, one pair for each build.

Release 1.5 is built by ``make signoff`` and ``make handoff`` at its own
commit 2d1573f. Its release run's figures are in the run record "Release
1.5".

Release 1.4
-----------

Release 1.4 is commit d0a4b69: both speed grades built from one set of
sources, which carry release 1.3's function. From a clean checkout of it,
``make signoff`` built both grades and passed every step but one, and
``signoff run --release`` gave SIGNOFF PASS for ``psr_tile``, ``psr_top``,
``psr_tile_1150`` and ``psr_top_1150`` (run record: Release 1.4). The step
that failed was the 1,150 MHz top's scan shift, whose script did not follow
the grade's shift SDC into the file that it sources. With that mended
(7d5da51) it passed on the same layouts. ``make handoff`` ran from a clean
checkout of f877a11, after the grade's top LEF was made to leave out its
SLVT implant obstructions, and built each grade's views with the top's LEF
and bump list equal to release 1.2's. Neither change touches a layout: every
GDS and DEF of both checkouts is the same. Every target below is met, and
nothing stands in ``signoff/pending``.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Every figure comes from the release run on a clean checkout of d0a4b69
(run record: Release 1.4). The flat, stall and clock figures are from ``make
reports REPORT_LAYOUT=final``, the SLVT share from ``make slvt-share``, and
the rest from ``signoff run``.

========================================== ===================== ==================== ====================
target                                     limit                 1,000 MHz            1,150 MHz
========================================== ===================== ==================== ====================
sign-off with ``--release``, tile and top  SIGNOFF PASS          PASS, PASS           PASS, PASS
core clock period                          1.0 ns, 0.869 ns      1.0 ns               0.869 ns
flat timing, setup at SS, hold at FF       no violation          +24.6, +4.2 ps       +8.1, +3.3 ps
setup at SS, hold at FF, tile              no violation          +24.8, +5.4 ps       +18.0, +8.5 ps
setup at SS, hold at FF, top               no violation          +34.4, +3.4 ps       +10.2, +3.3 ps
stall into every tile instance, flat       met                   +282.5, +160.7 ps    +207.5, +137.9 ps
(setup, hold)
clock insertion, flat, every flop          at most 595 ps        464.4 ps (SS)        474.1 ps (SS)
clock skew, flat, every flop               at most 100 ps        34.9 ps (SS)         31.9 ps (SS)
static drop, tile plus top, per rail       at most 3%            1.25% VDD, 1.29% VSS 1.52% VDD, 1.53% VSS
top's share of the drop                    at most 2%            0.99% VDD, 1.00% VSS 1.20% VDD, 1.22% VSS
tile's share of the drop                   at most 1%            0.26% VDD, 0.29% VSS 0.32% VDD, 0.30% VSS
SLVT share, tile, top, whole design        at most 32% each      0%, 0%, 0%           7.9%, 5.9%, 7.8%
tile utilization                           at most 62%           60.8%                61.5%
power at TT (workload), whole design       at most 350 mW at     297.9 mW (no limit)  348.0 mW
                                           1,150 MHz
power at TT (workload), top's own cells    at most 19.89 mW at   18.66 mW             --
                                           1,000 MHz
placed cells of the top                    at most 19,800 at     17,987               19,701
                                           1,000 MHz
setup at SS, top                           at least +25 ps at    +34.4 ps             --
                                           1,000 MHz
merge rate, sustained (workload run)       at least 100%         100%                 100%
merge latency without contention           at most 14 cycles     13 cycles            13 cycles
scan, reset, floorplan and spare checks    pass                  pass                 pass
die area, tile                             at most 3,597 um2     3,596.2 um2          3,596.2 um2
die area, top                              at most 93,199 um2    93,198.4 um2         93,198.4 um2
top's LEF and bump list                    release 1.2's         equal                equal
tile's views                               release 1.0's at      equal                the grade's own
                                           1,000 MHz
mutants caught, top (all, control)         at least 85%, 70%     96.7%, 95%           96.7%, 95%
mutants caught, tile (all, control)        at least 85%, 70%     93.3%, 75%           93.3%, 75%
line and branch coverage, top              at least 90%          100%, 99.4%          100%, 99.4%
DRC, LVS, routing                          clean                 clean                clean
========================================== ===================== ==================== ====================

Correction, found in release 1.5's run: the 1,000 MHz grade's static drop in
this table (1.25% and 1.29%, the top's 0.99% and 1.00%) is not what the
release run's own targets check gave. That check, in the log of the release
run, gave 1.30% VDD and 1.35% VSS, the top's share 1.04% and 1.06% (its
sign-off report: 1.06%); release 1.5's run, on the same layouts, gives the
same. Every limit is met either way.

The 1,150 MHz grade times ``hclk`` at 1.738 ns, twice its core period, as
the bench runs it, and its SDC makes the setup paths from ``scan_in`` false
in ``func``, where a scan input reaches only SI pins (specification, Speed
grades). The sign-off DRC runs on a sample of windows and leaves out the
rules that stock cells break, LVS traces metal and vias only because the kit
has no LVS deck, and nothing analyzes crosstalk. The SRAM banks have a
typical-only timing view, so every figure of a path into or out of a bank,
and the banks' power, is an estimate.

The stall into each tile instance and the clock insertion and skew of every
instance at SS and FF are in the generated reports "Stall into every tile"

Release 1.4 is built by ``make signoff`` and ``make handoff`` at its own
commit d0a4b69 (f877a11 for the hand-off views); its layouts and hand-off
views are listed by SHA-256 in ``flow/release_1_4.sha256``.

Release 1.3
-----------

Release 1.3 is commit a8ea3ce: ``STATUS[7]`` ``WEST_ORDER`` and
``PARAMS[31:24]`` ``REVISION`` made in metal alone on release 1.2's final top
(interface, Registers). From a clean checkout of it, ``make signoff`` built
release 1.2's tile and top, then the change, and passed every step,
``signoff run --release`` gave SIGNOFF PASS for ``psr_tile``, ``psr_top`` and
the changed top (``psr_top_west_order``), and ``make handoff`` built the
views of release 1.2 and of the changed top (run record: Release 1.3). Every
target of the release was met, and nothing stood in ``signoff/pending`` at
that commit. The SRAM banks have a typical-only timing view, so every figure
of a path into or out of a bank is an estimate.

Release 1.3 is a change in metal alone, made as it would be once the base
layers of release 1.2 are fixed. At a8ea3ce the RTL, model, case generator
and testbench change through a patch (``eco/west_order.patch``) that make
applies to a copy under ``build/``, so the sources, ``tb/`` and release 1.2's
layout stay as they are, and make rebuilds release 1.2's top bit for bit
first. The ECO stage then starts on release 1.2's final layout with its fill,
finds by function every net that the change joins, rewires eight spare cells
of three clusters, and routes only the changed connections on M2 to M4 with
every other net held (specification, Release 1.3: a change in metal). The new
flop stays off the scan chains. From the release run:

============================================ ===================== =========================
figure                                       target                release 1.3
============================================ ===================== =========================
SIGNOFF PASS, ``--release``                  tile, top, changed    PASS, PASS, PASS
                                             top
``[frozen]``: ports, pins, pin order,        every item passes, no 18 of 18, no ``except``
outline, clock tree, base layers, layers     ``except`` entry
M5 to M9, Pad, V4 to V9
cells added, removed, moved, resized         0 each                0, 0, 0, 0
nets rerouted                                at most 23, the       23
                                             specification's count
spare cells used                             listed by cluster and 8: merge_east flop and
                                             kind                  OAI22; counters NAND2,
                                                                   NOR2, AO22; regs AO22,
                                                                   AOI22, inverter
setup at SS, changed top                     at least +25 ps       +38.1 ps
hold at FF, changed top                      no violation, at      +4.5 ps
                                             least +3.5 ps
stall report, every row                      within 1 ps of        within 0.2 ps
                                             release 1.2's
LEF and bump list of the top                 equal to release      equal (cmp)
                                             1.2's
tile's views                                 release 1.0's         equal
                                             checksums
GDS against release 1.2's                    only planned layers   M1, V1, M2, V2, M3, V3,
                                             differ                M4
equivalence with the patched synthesis       the command's check   PASS
============================================ ===================== =========================

Every path through a used spare, with its slack at SS and FF, is in the run
record of the ECO. The hand-off's spare list of the changed top marks each
spare ``used`` or ``free``, and the integration notes list the seven masks to
be made again (Release 1.3). ``PARAMS`` tells release 1.3 apart, while
releases 1.0 to 1.2 still read alike there.

The picture of release 1.3 is the routed top with its eight used spare cells
marked beside the merge control in the spine
(``runs/psr_top_west_order_route.png``, run record: Release 1.3).

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Every figure comes from the release run of release 1.3 (run record: Release
1.3), on a clean checkout of commit a8ea3ce. The tile's figures are those of
release 1.0, whose views the run rebuilt with the same checksums, and the
top's are those of release 1.2, whose layout the run rebuilt bit for bit.
The changed top's own targets are in the table above.

======================================= ================ ===========================
target                                  limit            measured
======================================= ================ ===========================
sign-off, whole run and release, tile   SIGNOFF PASS     PASS
sign-off, whole run and release, top    SIGNOFF PASS     PASS
sign-off, whole run and release,        SIGNOFF PASS     PASS, setup +38.1 ps,
changed top (release 1.3)                                hold +4.5 ps
die area, tile (outline at RTL freeze)  at most 3,597    3,596.2 um2
die area, top (outline at RTL freeze)   at most 93,199   93,198.4 um2
merge rate, sustained (workload run)    at least 100%    100%
merge latency without contention        at most 14       13 cycles
setup at SS, hold at FF, tile           no violation     +24.8, +5.4 ps
setup at SS, hold at FF, top            no violation     +38.9, +4.5 ps
setup at SS, hold at FF, flat           no violation     +24.6, +4.5 ps
stall into every tile, flat             one cycle        +295.6 ps setup,
                                                         +151.2 ps hold
clock insertion, flat, every flop       at most 595 ps   445.1 ps (SS)
clock skew, flat, every flop            at most 100 ps   29.8 ps (SS)
static drop, tile plus top, per rail    at most 3%       1.30% VDD, 1.35% VSS
top's share of the drop                 at most 2%       1.04% VDD, 1.06% VSS
tile's share of the drop                at most 1%       0.26% VDD, 0.29% VSS
SLVT share                              at most 32%      0%
tile utilization                        60%              60.8%
plain channels                          at most 12 um    4.34, 8.66, 4.34 um
outline                                 about 1.3 to 1   1.34 (352.9 x 264.1 um)
tile cells (synthesis)                  50,000 ceiling   10,956
top's own cells (synthesis)             30,000 ceiling   9,383
mutants caught, top (all, control)      85%, 70%         96.7%, 95%
mutants caught, tile (all, control)     85%, 70%         93.3%, 75%
line and branch coverage, top           90%              100%, 99.4%
DRC, LVS, routing                       clean            clean
======================================= ================ ===========================

The DRC deck of the sign-off command runs on a sample of windows (36 of the
tile's 44 and 195 of the top's 972) and leaves out the rules that stock cells
break, and LVS traces metal and vias only, since the kit has no LVS deck.

The stall into each tile instance and the clock insertion and skew of every
instance at SS and FF are in the generated reports "Stall into every tile"
and "Clock insertion and skew" in ``runs/`` (at a8ea3ce, ``make reports
REPORT_LAYOUT=final``, then ``make record-reports REPORT_LAYOUT=final``
copies them into ``runs/``). The changed top's are their ``west_order``
copies there.

Building release 1.3
~~~~~~~~~~~~~~~~~~~~

At a8ea3ce, ``make ci`` also runs the bench of release 1.3's patched copy.
``make signoff``, after release 1.2's tile and top and their checks, builds
release 1.3's change on release 1.2's final top, runs ``signoff run`` on
``signoff/psr_top_west_order.toml``, and the same checks on the changed top,
with the comparison of its GDS with release 1.2's layer by layer (``make
eco-gds-layers``). ``make handoff`` writes the changed top's views of release
1.3 into ``build/handoff_west_order``, beside release 1.2's in
``build/handoff``, and the changed top's LEF and bump list must equal release
1.2's.

The sources after a8ea3ce carry the patch, so their ``make signoff``, ``make
handoff`` and CI no longer build the change: it starts from release 1.2's
top, which the changed sources no longer rebuild. Release 1.3 is built from
its own commit::

    git worktree add ../psr-1.3 a8ea3ce
    cd ../psr-1.3 && make signoff && make handoff

The whole sign-off runs there now fail the lock check (Releases 1.0 to 1.2
below), so ``make handoff`` must then be run by itself.

Open from release 1.3
~~~~~~~~~~~~~~~~~~~~~

Beside release 1.2's list below:

* The new flop is off the scan chains, so scan does not test it or its
  OAI22, whose function the bench covers.
* The bench allows twelve runs, so the new cases run in ``test=west_order``,
  which replaces and extends ``test=order`` in the patched copy.
* The change's picture shows the used spares at die scale only. The viewer
  refused a finer resolution for the neighbourhood.

Releases 1.0 to 1.2
-------------------

Release 1.2 is built by ``make signoff`` and ``make handoff`` at release
1.3's commit a8ea3ce as well, since its sources are unchanged there, and from
its own commit d4f8cf7. Release 1.0 is built from 5fd8109 and release 1.1
from b328e4c, where ``make signoff`` also builds release 1.1's ECO::

    git worktree add ../psr-1.2 d4f8cf7
    cd ../psr-1.2 && make signoff && make handoff

When releases 1.2 and 1.3 were made, the sign-off lock held release 1.1's
testbench, with release 1.1's patch applied. The lock check (and so
``signoff run`` of the whole configuration, and ``make ci``) therefore failed
at 5fd8109 and b328e4c, whose ``tb/`` holds release 1.0's bench, and passed
at d4f8cf7 and a8ea3ce. The check compares a checkout with the lock as it
stands when the check runs. The lock has since taken the testbench of the
later sources, which no commit up to a8ea3ce holds in ``tb/``, so the check
now fails at every commit of releases 1.0 to 1.3, and so do the whole
sign-off runs that ``make signoff`` starts there. Every other check runs
there as it did at the release. ``make handoff`` does not depend on the
sign-off and can be run by itself.

Release 1.2
-----------

Release 1.2 carries release 1.1's function, now in the sources: the patch
that release 1.1 applied to a copy (``ORDER_COUNT`` counts rows) is applied
to the RTL, model, case generator and testbench, and the cases are generated
again. The sources equal the copy that release 1.1's clean-checkout run
patched. The tile is release 1.0's, with the same views, and the top has the
same outline, pins, bump list, grid plan and constraints. The pins are placed
from a list taken from release 1.0's routed top (``flow/psr_top/pins.tsv``),
because the floorplan's own pin assignment follows the synthesized netlist
and had moved 2,205 of the 3,260 signal pins with release 1.1's change.

The top is laid out anew (run record: Top implemented again). Its port paths
are padded for hold with the kit's delay cells, one for each path, where
release 1.1 strung small buffers, and port buffers on short wires are delay
cells themselves. Estimates before routing take the spine's layers, no wire
runs longer than 150 um, and setup repair before routing sizes cells without
buffering paths that already meet. Spare cells sit by the merge control, the
registers and counters and the port register columns (specification, Spare
cells), and ``make handoff`` lists them. From the release run:

================================================ ============ ============ ==================
figure                                           release 1.1  target       release 1.2
================================================ ============ ============ ==================
hold cells at the input ports                    5,331        at most      2,067
                                                              2,171
hold cells elsewhere                             85           at most 85   43
repeaters (non-port buffers of the wire classes) 4,368        at most      3,201
                                                              3,800
placed cells of the top, spares included         23,017       at most      18,440
                                                              19,800
power of the top's own cells (workload, TT)      19.9 mW      below 19.9   17.9 mW
setup at SS, top                                 +32.7 ps     at least +25 +38.9 ps
hold at FF, top and flat                         +6.5 ps      no violation +4.5 ps, +4.5 ps
stall report, worst of the 16 rows               +328.8 ps,   +250 ps,     +295.6 ps setup,
                                                 +145.8 ps    +100 ps      +151.2 ps hold
LEF and bump list of the top                     release 1.0  equal        equal
================================================ ============ ============ ==================

The flat setup worst (+24.6 ps) stays on the tile's own path, which release
1.2 does not change. The hold repairs keep 5 ps, because sign-off's worst hold
at FF came out 0.6 to 3.5 ps under the flow's own on four layouts. The power
saving by buffer class is in the integration notes (Power and bumps). Of the
43 hold cells elsewhere, 39 are delay cells on scan paths between
neighbouring flops. Before the pins were put back, the same flow left 131
(run record: Top implemented again, runs 17 and 18).

For the integrating team nothing changes at the pins: the top's LEF and bump
list are byte for byte release 1.0's. They take the top's new GDS, netlist,
LVS netlist, SPEF and Liberty, the SDC of both modes (whose port budgets
name another reference register of the new layout) and the spare-cell list
(integration notes, Release 1.2).

The routed top of release 1.2 is drawn in ``runs/psr_top_route.png``.

Cell counts
~~~~~~~~~~~

The plan estimated about 25,000 cells per tile and 15,000 of the top's own,
about 415,000 placed in all. The measured counts are far lower, and the
estimate was corrected rather than met by padding. The tile stays near 11,000
cells at the largest allowed ``BYPASS_DEPTH`` of 16 because each entry of
depth adds only 64 flops and a share of the read select, about 100 cells
(specification, Sizes), so no function was cut to reach these counts.

================================== ========== ============ ===================
cells                              estimate   synthesized  placed (final)
================================== ========== ============ ===================
one tile                           25,000     10,956       12,506
top's own                          15,000     9,383        18,440
all levels (16 tiles and the top)  415,000    184,581      218,536
================================== ========== ============ ===================

Synthesized counts are the sign-off command's ``synth_cells`` of each level,
and for all levels its ``all_levels_cells``, which leaves out buffers and
ties. Placed counts are its ``placed_cells`` (every cell of the final layout
but fill, decap and taps, so the clock tree and the repair buffers are in),
16 times the tile's plus the top's. The top's placed count is mostly
buffers, whose classes are given in the specification (Timing budgets,
Buffers added by the layout). Figures from the release run (run record:
Release 1.2).

Open from release 1.2
~~~~~~~~~~~~~~~~~~~~~

What stays open is release 1.0's list below, the two points of release 1.1
(``PARAMS`` cannot tell the releases apart, which release 1.3 mends from
its own release on, and the bench compares ``STATUS.ORDER`` at register
reads rather than at every edge), and these:

* Some input ports carry hold repair buffers beyond their delay cell, where
  the estimate on global routes was short. ``west_data[5]`` has two delay
  cells and keeps 16.6 ps of hold slack at FF once routed (``make
  hold-need``).
* The spare flops are on no scan chain, so they are not tested by scan until
  a change uses them and stitches them in.

Release 1.1
-----------

Release 1.1 (commit b328e4c) changes one thing: ``ORDER_COUNT`` steps by one
for each row with an order error of either kind or both, where release 1.0
stepped it by two for a row with both (interface, Where requests meet). It is
made the way a change after release is made on a frozen layout. The RTL,
model, case generator and testbench changes are a patch (``eco/``) applied
to a copy under ``build/``. The copy is synthesized with the release's
settings, and a script brings the changed registers' cones into release
1.0's routed top inside the flow's ECO stage, without moving any cell of the
release. The new stage flop is a scan flop in chain 6, clocked from a nearby
leaf of the tree. The tile and the top's floorplan, grid and tree are
release 1.0's, and so are the LEF, bump list and SDC that the integrating
team reads (integration notes, Release 1.1).

From the release run (run record: Release 1.1): 125 cells added, 104
removed, none moved or resized, 430 nets rerouted. Setup is +32.65 ps at SS
and hold +6.503 ps at FF, against +32.68 and +6.503 ps at release 1.0. The
stall report's worst rows are unchanged (+328.8 ps setup, +145.8 ps hold).
Scan shift of all 16 chains, the four-state reset check and the floorplan
checks pass on the changed top. The ECO itself is recorded in the run record
"Release 1.1 ECO on the routed top", and the changed top is drawn with the
ECO's cells marked in ``runs/psr_top_order_rows_route.png``.

What is open is what release 1.0 left open (below), and:

* ``PARAMS`` cannot tell release 1.0 from 1.1, so software cannot learn from
  the block which ``ORDER_COUNT`` it reads.
* The bench compares ``STATUS.ORDER`` at every register read rather than at
  every clock edge, since it sees the block only at its ports.

Release 1.0
-----------

The release closes the implementation at the frozen RTL and outline: both
levels routed to GDS and signed off in modes ``func`` and ``shift`` at SS, TT
and FF, with an ECO stage in each flow, the top's buffers cut from about
27,000 to 13,300 by removing their causes in the flow, the per-instance stall
and clock reports, the hand-off views and the integration notes. The targets
of release 1.3 above give the figures of release 1.3's run, and release
1.0's are in its run record.

What stays open is listed in the run record (What is not closed). In short,
the SRAM paths and the banks' power rest on a typical-only view, the sign-off
DRC runs on sampled windows and leaves out the rules that stock cells break,
LVS traces metal and vias only, nothing analyzes crosstalk, the hold margins
are thin (tile +5.4 ps, top +6.5 ps at FF), and the bus repeaters still sit
closer than the slew limit needs, which release 1.2 mends.

The routed top of release 1.0 is drawn in ``runs/psr_top_route_1_0.png``, an
earlier placed top in ``runs/psr_top_place.png`` and the routed tile in
``runs/psr_tile_route.png``.

Changes after release
---------------------

Each level's flow runs an ECO stage between detailed routing and the final
stage (``flow/lib/eco.tcl``, ``make tile-eco`` and ``make top-eco``). It times
both modes at SS and FF on extracted wires, repairs only what fails (sizing,
then buffering, hold last), routes the changes incrementally, and passes the
routed database on unchanged when nothing fails. It stops with an error that
names its report when violations remain after its last round (``make
eco-stage-test`` shows that on a spoiled copy of the routed tile). Later
functional and metal-only changes are made there, in
``flow/LEVEL/eco_edits.tcl`` or the script that ``ECO_EDITS`` names.

A functional change on the released top is a patch, ``eco/NAME.patch``, made
with ``make eco-final ECO=NAME`` as ``eco/eco.mk`` describes, either with new
cells on the routed top, the way release 1.1's was, or in metal alone on the
final top with an edit list of spare pins, the way release 1.3's was (run
records: ECO stage on a routed top with hold left open, Release 1.1 ECO on
the routed top, Release 1.3 in metal on release 1.2's final top). The targets
of such a change are ``make eco-src``, ``eco-synth``, ``eco-nets``,
``eco-cone``, ``eco-layout``, ``eco-final``, ``eco-check-spares``,
``eco-gds-layers`` and ``eco-draw``, each with ``ECO=NAME`` (``west_order``
by default at a8ea3ce).

RTL freeze
----------

The RTL is frozen at commit 3a0a3f2 ("Tile chains joined in the RTL, scan
enable tree repaired, crossings listed"). From here an RTL change needs a
reason from a report, a review or a failing test. Release 1.1's change to
``psr_merge_ctrl`` (its run record and review rows C1 to C12) is in the
sources from release 1.2, and release 1.3's change was made as a patch to a
copy (Release 1.3 above). The outline is a die of 352.944 x 264.060 um (1.34
to 1, longer east to west), from the tile's measured cell area at 60%
utilization, as the specification derives it (Floorplan). The sign-off
limits hold both outlines as goals on the die area (tile at most 3,597 um2,
top at most 93,199 um2).
