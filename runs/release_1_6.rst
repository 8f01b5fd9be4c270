Release 1.6
===========

Release 1.6 mends the configuration capture in all three builds: the core
captures a copy of ``CHAIN.FIRST`` and ``SLICES`` that changes only while a
second four-phase handshake shows its synchronized enable low
(specification, Configuration and enable). The tops are laid out again from
the changed RTL; the tiles' sources did not change. This record gives the
fault, the bench runs before and after the change, the layout runs, the
sign-off runs in the working build and the release run.

The fault
---------

``psr_regs`` reset ``CTRL.ENABLE``, ``CHAIN`` and ``SLICES`` at the same
``hclk`` edge of a lone AHB reset, while the core's enable synchronizer
could read the old enable as 1 for up to three ``clk`` edges more. With
``CHAIN`` 0 and ``SLICES0`` 2 written, ``CTRL`` = 1 written, and ``hresetn``
falling in the next ``hclk`` cycle, the core captured the reset values
(``FIRST``, one slice), took rows 0 and 1 of slot 0 and sent them east as
finished rows, tags 0x00 and 0x01, with no error at either end. A write of
``CHAIN`` or ``SLICES`` just after a disable opened the same window when a
capture waited for the pipeline to drain.

Bench
-----

The ``reset_ahb`` run gained the cases of the testbench document (section
"An AHB reset just after the enable"). Built in Verilator 5.046 with the
changed bench and each RTL:

=============================== ==========================================
RTL                             ``reset_ahb``, seeds 0 to 7
=============================== ==========================================
before the change (628a8c2)     BENCH FAIL at every seed (41 errors at
                                seed 1)
with the copy (da87bbf)         BENCH PASS at every seed, three or four of
                                eight steps captured after the AHB reset's
                                edge
=============================== ==========================================

The first lines on the RTL before the change, seed 1::

    2688000 ERROR east_valid 1, the model expects 0
    2688000 ERROR east row 0 with tag 00 beyond the 0 expected rows
    2716000 ERROR AHB reset 0.640 ns after the enable: 2 rows went east

With the copy all twelve runs of the bench passed at ``+period_ns`` 1.0 and
0.869 (seed 1). A write that sets ``CTRL.ENABLE`` got 6 wait states in the
first cycle after ``hresetn`` and 4 just after a disable, at both periods
and seeds 1 to 4.

Layout runs
-----------

Each top was laid out from synthesis with release 1.5's flow, at 8 threads a
stage, in the working build; the tiles rebuilt byte for byte as release 1.4's
(speed grades, by ``flow/release_1_4.sha256``) and as release 1.5's flow
builds the derivative's. "Flow" figures are the router's own on extracted
wires, "sign-off" figures come from ``signoff run --record`` in the working
build.

=========== ================================= ========== ========= ========= ========= ============================
run         change                            placed     setup SS  hold FF   top cells outcome
                                              cells      (sign-off (sign-off power
                                                         / flow)   / flow)
=========== ================================= ========== ========= ========= ========= ============================
top_1000_r1 the changed RTL, release 1.5's    18,977     +43.4 /   +3.7 /    20.06 mW  goal of 19.89 mW missed; 2,175
            flow                                         +31.7     +5.1                hold cells at the input ports
                                                                                       over the limit of 2,171
top_1000_r2 setup repair on global routes     18,378     +27.1 /   +4.5 /    18.67 mW  SIGNOFF PASS; 86 hold cells
            without buffering moves                      +34.3     +5.1                elsewhere against 85 (open)
top_1150_r1 the changed RTL, release 1.5's    19,434     +26.9 /   +3.2 /    --        SIGNOFF PASS, 347.74 mW
            flow                                         +22.6     +5.0
top_wide_r1 the changed RTL, release 1.5's    19,577     +76.6 /   +10.9 /   20.42 mW  SIGNOFF PASS, 299.14 mW
            flow                                         +71.9     +12.1
=========== ================================= ========== ========= ========= ========= ============================

In ``top_1000_r1`` the carry of ``ORDER_COUNT`` missed the setup margin of
10 ps by 25 ps on global routes (launch clock 68.7 ps later than the
capture's), which started the repair there. Its buffering step split 529
nets from the tiles' results to the banks' write data and added 631 buffers
in all, 1.5 mW of repeaters; a probe on the same global routes gave those
write-data paths +410 ps. The same probe tried the repair's moves:

====================================== ============ =====================
repair on global routes                cells added  worst setup at SS
====================================== ============ =====================
every move (release 1.5)               613          +33.4 ps
``-few_cells``                         6            -15.1 ps
``-skip_buffering``                    45           +23.0 ps
size, swap, vt_swap and remap          30           +33.6 ps
====================================== ============ =====================

``top_1000_r2`` takes the last (``route_setup_moves``). The 1,150 MHz grade
(without buffering +6.7 ps on its global routes against +16.2 ps) and the
derivative (14 cells either way) keep every move, and their tops rebuilt
byte for byte after the change. Buffer classes of ``top_1000_r2``: 2,155
hold cells at the input ports (limit 2,171), 86 elsewhere (limit 85; 36 on
the east port registers' paths to their ports, 18 on P0's paths into the
tiles, 24 between the top's own registers), 2,842 repeaters (limit 3,800).
The one cell over is open in ``signoff/pending``.

``make power-classes`` on the sign-off power runs, release 1.5's 1,000 MHz
top (run record "Release 1.5") beside:

=================== ============ ========= =========== ========= ===========
class               release 1.5  mW        r1 cells    r1 mW     r2 cells
                    cells                                        (mW)
=================== ============ ========= =========== ========= ===========
hold, input ports   2,002        0.26      2,175       0.31      2,155 (0.30)
hold, elsewhere     57           0.01      82          0.01      86 (0.01)
repeaters           2,805        6.07      3,420       7.57      2,842 (6.17)
port buffers        3,255        1.81      3,255       1.81      3,255 (1.80)
clock tree          343          3.33      330         3.19      330 (3.20)
spare cells         154          0.02      154         0.02      154 (0.02)
logic and registers 9,371        7.17      9,561       7.15      9,556 (7.17)
all                 17,987       18.66     18,977      20.06     18,378
                                                                 (18.67)
=================== ============ ========= =========== ========= ===========

Sign-off in the working build
-----------------------------

``SIGNOFF_RECORD=1 make signoff`` signed off every level with ``--record``
(the sign-off command takes it only without ``--release``) and renewed
``runs/signoff.csv``: SIGNOFF PASS for the three tiles (figures unchanged),
``psr_top_1150`` and ``psr_top_wide``, and SIGNOFF FAIL for ``psr_top``
(``top_1000_r1``, goals). After the flow change ``signoff run
signoff/psr_top.toml --record`` gave SIGNOFF PASS on ``top_1000_r2``; the
other tops rebuilt byte for byte and kept their runs.

Release run
-----------

In a clean clone of fe01b01 with an empty build folder, at 8 threads a flow
stage::

    make signoff

It started at 22:40:03 and ended at 23:33:36 (3,213 s) with ``signoff: 6
passed, 0 failed``. CI (``.ci/run`` with an empty HOME, in a second clean
clone of fe01b01) ran at the same time and passed 30 of 30 steps in 2,916 s
of steps.

============================================ ================ ================ =================
step                                         1,000 MHz        1,150 MHz        wide derivative
============================================ ================ ================ =================
tile to GDS                                  passed, 26 s     passed, 32 s     passed, 26 s
top to GDS                                   passed, 77 s     passed, 80 s     passed, 78 s
tile sign-off                                SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS
                                             764 s            778 s            (``--release``),
                                                                               1,702 s
top sign-off (``--release``)                 SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                                             1,387 s          1,386 s          1,160 s
flat timing, stall and clock reports         passed, 57 s     passed, 70 s     passed, 53 s
scan shift                                   passed, 35 s     passed, 34 s     passed, 29 s
four-state reset check                       passed           passed           passed
floorplan checks and pin tests               passed, 4 s      passed, 4 s      passed, 6 s
spare cells                                  passed, 8 s      passed, 7 s      passed, 7 s
scan input fanout proof and its test         passed, 63 s     passed, 64 s     passed, 58 s
SLVT share                                   passed, 5 s      passed, 4 s      passed, 7 s
============================================ ================ ================ =================

Each tile run passed 27 checks and each top run 29. The lock check was not
applicable in the clone, which lay in a folder with no locked files beside
it; it passed in every run of the working build. The ``record`` check passed
in every run: the figures equal those of ``runs/signoff.csv``. Every final
DEF and GDS of the run is byte for byte the working build's. ``make
handoff`` (86 s) wrote 22 views for each speed grade and 24 for the
derivative, with the speed grades' top LEF and bump list equal to release
1.2's (``psr_top.lef: OK``, ``psr_top.bumps.tsv: OK`` for both), and ``make
release-kept`` gave::

    release_checksums: 24 of 24 files of the tile equal flow/release_1_4.sha256; passed

Figures
-------

From the sign-off reports of the release run and ``make reports
REPORT_LAYOUT=final`` of each build:

====================================== ===================== ===================== =====================
figure                                 1,000 MHz             1,150 MHz             wide derivative
====================================== ===================== ===================== =====================
setup at SS, hold at FF, tile          +24.8, +5.4 ps        +18.0, +8.5 ps        +27.7, +5.6 ps
setup at SS, hold at FF, top           +27.1, +4.5 ps        +26.9, +3.2 ps        +76.6, +10.9 ps
flat, setup at SS, hold at FF          +23.5, +4.5 ps        +17.8, +4.8 ps        +22.1, +5.6 ps
stall, worst row, setup and hold       +326.9, +155.7 ps     +175.5, +148.0 ps     +388.4, +122.9 ps
clock insertion and skew, flat (SS)    457.4, 28.6 ps        473.2, 27.7 ps        440.9, 31.6 ps
clock insertion and skew, flat (FF)    269.5, 20.5 ps        277.5, 20.1 ps        260.3, 22.3 ps
static drop per rail, tile plus top    1.30% VDD, 1.35% VSS  1.52% VDD, 1.52% VSS  1.72% VDD, 1.62% VSS
workload power at TT, whole design     297.91 mW             347.74 mW             299.14 mW
top's own cells                        18.67 mW              --                    20.42 mW
placed cells, top                      18,378                19,434                19,577
hold cells of the top, input ports     2,155 and 86          --                    --
and elsewhere
SLVT share, tile, top, whole design    0%, 0%, 0%            7.9%, 7.8%, 7.9%      0%, 0%, 0%
tile utilization                       60.8%                 61.5%                 61.1%
merge rate, latency                    100%, 13 cycles       100%, 13 cycles       100%, 13 cycles
mutants, top (all, control)            96.7%, 95%            96.7%, 95%            96.7%, 95%
mutants, tile (all, control)           93.3%, 75%            93.3%, 75%            93.3%, 75%
line and branch coverage, top          100%, 99.5%           100%, 99.5%           100%, 99.5%
====================================== ===================== ===================== =====================

The 1,000 MHz top's setup of +27.1 ps is 2.1 ps over its goal of +25 ps.
The worst flat setup path of the 1,000 MHz build runs from ``scan_in[10]``
into an SI pin of tile 10, timed in ``func`` with its port budget; its worst
flat hold path is ``p0_tag[4]`` into ``u_merge_ctrl.row_count[3][1]``.

Not run or not covered
----------------------

The handshake's argument that an acknowledge never answers an enable the
core can still see rests on the synchronizers' structure and on a request
that rises one ``hclk`` edge after the enable falls; no simulation here
models metastability, and the bench does not drive the window of a capture
that waits for the pipeline to drain while ``CHAIN`` is written just after
a disable (the copy then holds, by the same argument). The model in
``model/psr_model.py`` captures at the enable and has no cycles, so it has
no case of a capture across an AHB reset; the bench's control model has.
As in release 1.5, DRC ran on sampled windows, LVS traced metal and vias
because the kit has no LVS deck, equivalence compared only with ``scan_en``
and ``test_mode`` at 0, crosstalk was not analyzed, the banks have a
typical-only view, the static drop takes every M9 pin shape of the top as a
source, and capture mode is untimed.
