Release 1.4
===========

State: commit d0a4b69, cloned afresh beside the project's other checkouts
with an empty build folder, on 15 cores, sign-off command 1.6d. Release 1.4
builds the 1,000 MHz grade (``psr_tile``, ``psr_top``) and the 1,150 MHz
grade (``psr_tile_1150``, ``psr_top_1150``) from one set of sources, which
carry release 1.3's function (specification, Speed grades). The run was, in
this order::

    make signoff
    signoff run signoff/psr_tile.toml --release --out build/signoff/release_psr_tile
    signoff run signoff/psr_tile_1150.toml --release --out build/signoff/release_psr_tile_1150
    signoff run signoff/psr_top.toml --release --out build/signoff/release_psr_top
    signoff run signoff/psr_top_1150.toml --release --out build/signoff/release_psr_top_1150
    make handoff

The two tile runs went side by side, then the two top runs, since three top
runs at once ran out of memory in release 1.3.

``make signoff`` started the two grades side by side after the check of the
grade's design files. The first ``signoff run`` of each tile was done when
the ``--release`` runs of the tiles started (08:28), and the ``--release`` runs
of the tops started once ``make signoff`` had ended (08:45), two at a time in
each case.

Whole sign-off
--------------

``make signoff`` took 4,414 s and ended with ``signoff: 2 passed, 1 failed``
(the grade design files, the 1,000 MHz grade, and the 1,150 MHz grade, which
failed one step):

=========================================== ===================== =====================
step                                        1,000 MHz             1,150 MHz
=========================================== ===================== =====================
tile to GDS                                 passed, 58 s          passed, 76 s
tile sign-off                               SIGNOFF PASS, 1,082 s SIGNOFF PASS, 1,067 s
top to GDS                                  passed, 136 s         passed, 142 s
top sign-off                                SIGNOFF PASS, 2,374 s SIGNOFF PASS, 2,385 s
flat timing, stall and clock reports        passed, 258 s         passed, 240 s
scan shift                                  passed, 170 s         FAILED, 94 s
four-state reset check                      passed                passed
floorplan checks and the tile's pin test    passed, 19 s          passed, 14 s
spare cells                                 passed, 37 s          passed, 45 s
scan input fanout proof and its test        passed, 258 s         passed, 279 s
SLVT share                                  passed, 20 s          passed, 21 s
=========================================== ===================== =====================

The grade's scan shift stopped before simulating, with
``scan chains: constraints/psr_top_1150.shift.sdc: no clock``. The script
read the clocks from the shift SDC's own lines, and the grade's file sets
its period and sources the 1,000 MHz grade's. Commit 7d5da51 makes it follow
the sourced file, and ``make GRADE=1150 scan-shift`` at that commit, in a
second worktree on the same build folder, then passed on the same netlists:

::

    SCAN SHIFT PASS psr_tile: 4 chains, 2786 flops, seed 1
    SCAN SHIFT PASS psr_top: 16 chains, 48424 flops, seed 1

Between d0a4b69 and 7d5da51 only the hand-off scripts, the picture
targets, two documents, the pictures and the scan shift script changed.

Release bars
------------

===================== ============ ============================================
configuration         verdict      checks
===================== ============ ============================================
``psr_tile``          SIGNOFF PASS 28 passed; frozen, macros, antenna, rebuilt,
                                   levels and faults not applicable
``psr_tile_1150``     SIGNOFF PASS 28 passed; frozen, macros, antenna, rebuilt,
                                   levels and faults not applicable
``psr_top``           SIGNOFF PASS 30 passed; frozen, antenna, rebuilt and
                                   faults not applicable
``psr_top_1150``      SIGNOFF PASS 30 passed; frozen, antenna, rebuilt and
                                   faults not applicable
===================== ============ ============================================

The grade's two ``--release`` runs were first started, by a slip in the
shell command, in the working checkout instead of the clone. That tile run
passed there and the top run was stopped at 26 of its 30 checks. Both were
run again in the clone from 09:25, side by side, and the table gives those
runs. The top runs name their tile's run of ``make signoff`` as its report,
for the levels check and the tiles' power.

Hand-off
--------

At d0a4b69 the grade's top LEF differed from release 1.2's in two
obstructions over the whole die, on the SLVT implant layers (SLVTN, SLVTP),
which only the grade's cells use. Commit f877a11 leaves them out of the
grade's LEF (specification, Speed grades). ``make handoff`` then ran in a
second clean clone of f877a11 (5,320 s, at a lower priority beside the
sign-off runs), followed by ``make handoff-pins-test`` for both grades:

::

    cd build/handoff/psr_top && ... | sha256sum --check
    psr_top.lef: OK
    psr_top.bumps.tsv: OK
    cd build/handoff_1150/psr_top && ... | sha256sum --check
    psr_top.lef: OK
    psr_top.bumps.tsv: OK
    handoff: done in 5320 s
    handoff-pins-test: the comparison fails on a changed LEF, as it must

Each grade's folder holds 22 views and the bump and spare lists, listed in
its manifest. The 1,000 MHz tile's ten views have the checksums of release
1.3's run, which are release 1.0's. Every final DEF and GDS of the second
clone equals the release clone's by checksum.

Figures
-------

From the sign-off reports of ``make signoff`` (``report.json`` of each
level) and ``make reports REPORT_LAYOUT=final`` of each grade:

====================================== ===================== =====================
figure                                 1,000 MHz             1,150 MHz
====================================== ===================== =====================
setup at SS, hold at FF, tile          +24.8, +5.4 ps        +18.0, +8.5 ps
setup at SS, hold at FF, top           +34.4, +3.4 ps        +10.2, +3.3 ps
flat, setup at SS, hold at FF          +24.6, +4.2 ps        +8.1, +3.3 ps
stall, worst row, setup and hold       +282.5, +160.7 ps     +207.5, +137.9 ps
clock insertion and skew, flat (SS)    464.4, 34.9 ps        474.1, 31.9 ps
clock insertion and skew, flat (FF)    275.9, 26.9 ps        278.1, 23.4 ps
static drop per rail, tile plus top    1.25% VDD, 1.29% VSS  1.52% VDD, 1.53% VSS
workload power at TT, whole design     297.90 mW             347.98 mW
top's own cells                        18.66 mW              --
placed cells, top                      17,987                19,701
SLVT share, tile, top, whole design    0%, 0%, 0%            7.9%, 5.9%, 7.8%
tile utilization                       60.8%                 61.5%
merge rate, latency                    100%, 13 cycles       100%, 13 cycles
mutants, top (all, control)            96.7%, 95%            96.7%, 95%
====================================== ===================== =====================

The flat worst setup path of the 1,000 MHz grade is inside tile 4
(``p1_local[36]`` to ``u_mul.m1_product_low[31]``), and that of the grade
is the west port (``west_data[563]`` to ``west_data_q[563]``). The flat
worst hold of both is a port or scan path of the top (``west_data[412]``,
``p0_data[832]`` to ``p0_data[759]/SI``). The 1,000 MHz top's own cells take
18.66 mW against 17.94 mW in release 1.2, 0.72 mW more, mostly the west port
register, which now loads every cycle. The grade's whole-design power is
2.0 mW under its goal of 350 mW. The stall and clock reports of both grades
are in ``runs/`` (``make record-reports REPORT_LAYOUT=final`` with and
without ``GRADE=1150``, copied from the release build).

What was not checked
--------------------

As in release 1.3, DRC ran on sampled windows, LVS traced metal and vias
only, the SRAM views are typical only, crosstalk was not analyzed, and the
capture mode is not timed. The scan inputs' setup paths in ``func`` are
false in the grade's SDC, proven by ``make scan-in-fanout``, not by a
simulation.

Correction (release 1.5): the 1,000 MHz grade's static drop in the figures
above (1.25% VDD, 1.29% VSS) is not what this run's targets check gave,
which was 1.30% VDD and 1.35% VSS (top 1.04% and 1.06%, tile 0.26% and
0.29%), as release 1.5's run on the same layouts gives again.
