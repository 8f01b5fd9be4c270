Release 1.7
===========

Release 1.7 lays out the 1,000 MHz top again so that its hold cells outside
the input ports are within their limit of 85 again (specification, Buffers
added by the layout). Release 1.6's layout of that top had 86. This record
gives the comparison with release 1.5's layout that found the cause, the two
changes to the grade's flow, the layout runs, the sign-off in the working
build and the release run. The sources, the tiles, the 1,150 MHz grade and
the wide derivative are release 1.6's.

The miss
--------

``make top-buffer-classes`` on release 1.6's 1,000 MHz top (``top_1000_r2``
of the run record "Release 1.6") counted 2,155 hold cells at the input
ports, 86 elsewhere and 2,842 repeaters. Release 1.5's top had 57 hold cells
elsewhere. To compare the two layouts path by path, release 1.5's top was
rebuilt from its commit 2d1573f in a scratch build with the working build's
tiles (``make top-final``, 8 threads): it gave 2,002, 57 and 2,805, release
1.5's figures.

Each hold cell was traced to the pin that it feeds and to the flops at both
ends, with the clock leaf net and the clock gate branch of each flop (scratch
scripts, not kept):

=================================== ================== ==================
                                    release 1.5        release 1.6
                                    (rebuilt)          (``top_1000_r2``)
=================================== ================== ==================
hold cells elsewhere                57                 86
of them on scan links (QN to SI)    54 SI pins         77 SI pins
scan links of the top's flops       3,862              3,905
links within one clock leaf         3,056, none padded 3,064, none padded
links between leaves of one gate    567, 16 padded     581, 30 padded
or of the free clock
links between branches of two       239, 38 padded     260, 47 padded
clock gates or taps
SI pins under 5 ps at FF on global  43                 60
routes, before any padding
=================================== ================== ==================

So nearly every hold cell elsewhere pads a shift path between two flops
that hang on different clock leaves. The chains are stitched by location
after the first global placement, before the tree exists, and which links
then cross leaves, and with how much skew, follows placement and tree.
Release 1.6's configuration copy added 43 scan flops to the top, which moved
every chain's share of the top's flops and its order, and the new tree put
the branches differently: of the links from the east port registers on the
east gate's tap 5 copy to P0 registers on the local gate's tap 5 copy, 0 of
20 were padded in release 1.5 and 12 of 15 in release 1.6; of those from the
local gate's tap 6 copy to the east gate's, 0 of 18 and 7 of 17.

Second cause: the port budgets' reference
-----------------------------------------

The first layout with the chains ordered by leaf (run ``top_1000_r3``
below) had 25 hold cells elsewhere, but 2,207 at the input ports, over
their limit of 2,171, where ``top_1000_r2`` had 2,155: the routed repair
added 178 of them, against 133 in ``top_1000_r2`` and 18 in release 1.5.
Sessions on each layout's global-route database, one with the estimates
and one after ``detailed_route`` and extraction, gave each port path's hold
at FF both ways (scratch scripts, not kept):

============================================= ============ ============ ============
port paths into top registers                 release 1.5  r2           r3
============================================= ============ ============ ============
hold at FF, routed less estimated, mean       +0.7 ps      -2.3 ps      -3.0 ps
of those paths, routed less estimated         -19.5 ps     -17.0 ps     --
reference time (required), mean
under 5 ps once routed, of them at or over    32, 21       254, 214     264, 222
5 ps on the estimates
============================================= ============ ============ ============

The port budgets count from the register nearest the registers' mean clock
arrival, which the sign-off helper (``at_mean_arrival``) picks when the
constraints are read. Every stage read them as it loaded its database, on
bare pins, and picked ``east_data[128]``. Against the mean of the top's
registers at FF that register arrived 1.2 ps early on r2's global routes and
2.6 ps early once routed (1.4 and 3.5 ps on r3), 5.9 and 8.0 ps early at SS
on r2. An early reference makes every input path's hold look that much
shorter, so the routed repair padded port paths that the estimate had found
within the margin; sign-off picks its own reference on its extraction.

The changes
-----------

Both are set in ``flow/psr_top/setup.tcl`` for the 1,000 MHz grade alone:

* ``scan_restitch``: after the clock tree, ``scan_restitch_by_leaf``
  (``flow/psr_top/scan.tcl``) keeps each chain's top flops, its source and
  its end, and orders the flops leaf by leaf, from the leaf nearest the
  chain's source, each leaf's flops nearest first. Buffers that fed only an
  old link are removed (3). Links between leaves: 841 before, 254 after. A
  scratch session compared the driver of every input pin but SI before and
  after the re-stitch: 11 of 34,963 pins changed, each the pin that leads a
  chain's end to its ``scan_out`` port.
* ``port_budgets_on_wires``: the clock tree, global route, detailed route
  (before the routed repair) and final stages read the constraints again
  once they have their wire values (``port_budgets_from_wires`` in
  ``flow/psr_top/clock_report.tcl``), so that the pick is nearest the mean
  on those wires. On ``top_1000_r4`` the clock's picks were
  ``u_merge_ctrl.store_tag[8][1]`` (tree), ``west_data_q[408]`` (global
  routes) and ``u_merge_ctrl.store_tag[11][6]`` (routed and final).

Layout runs
-----------

Each run was ``make top-final`` from the same synthesized netlist and tile
views, at 8 threads a stage, followed by ``make top-buffer-classes``. Flow
figures are the final stage's on the flow's extraction.

=========== ===================================== ======== ========= ========= =========== ==========
run         change                                hold,    hold,     repeaters flow setup  sign-off
                                                  inputs   elsewhere           SS, hold FF setup SS,
                                                                               (ps)        hold FF
                                                                                           (ps)
=========== ===================================== ======== ========= ========= =========== ==========
rel. 1.5    release 1.5 at 2d1573f, rebuilt       2,002    57        2,805     --          --
top_1000_r2 release 1.6                           2,155    86        2,842     +34.3, +5.1 +27.1,
                                                                                           +4.5
top_1000_r3 chains ordered by leaf                2,207    25        2,852     +31.8, +5.1 --
top_1000_r4 and the port budgets from the         2,048    19        2,845     +30.0, +5.1 +42.7,
            register nearest the mean on wires                                             +2.9
=========== ===================================== ======== ========= ========= =========== ==========

``top_1000_r4`` is the release's layout. Of its 19 hold cells elsewhere, 15
pad scan links between leaves (of 254) and 4 pad functional paths into
``u_merge_ctrl.error_west_order`` (two), ``u_merge_ctrl.stage_last[3]`` and
the second stage of the enable synchronizer. Its worst flow setup path is
the carry into ``u_counters.east_count[31]``; sign-off's worst setup path
and worst hold path are below (Sign-off in the working build).

The 1,150 MHz grade and the wide derivative were rebuilt with the changed
flow files in the working build (``make GRADE=1150 top-final``, ``make
BUILD=wide top-final``): final DEF, GDS, netlist and database equal release
1.6's by SHA-256.

With the pending row ``buffers:psr_top:hold_elsewhere`` removed, ``make
top-buffer-classes`` fails on release 1.6's layout (``hold, elsewhere: 86
buffers, limit 85, over``, exit 2) and passes on ``top_1000_r4``.

Sign-off in the working build
-----------------------------

``signoff run signoff/psr_top.toml --record`` on ``top_1000_r4`` gave
SIGNOFF PASS (29 passed; frozen, antenna, rebuilt, faults and record not
applicable) and renewed the top's rows of ``runs/signoff.csv``: setup at SS
+42.7 ps, hold at FF +2.9 ps (``west_data[778]`` into its port register),
18,198 placed cells, 297.92 mW for the whole design at TT, 18.68 mW of it
the top's own cells, clock insertion 440.9 ps and skew 26.0 ps at the top's
registers. The tiles and the other tops kept their runs, since their
layouts did not change.

``make reports REPORT_LAYOUT=final`` in the working build: flat setup at SS
+24.5 ps (inside tile 5), flat hold at FF +5.3 ps (``west_data[778]``),
worst stall row +339.7 ps setup and +157.6 ps hold, and the buffer classes
within their limits (2,048, 19, 2,845). ``make scan-shift`` passed on all
16 chains (48,467 flops), and the four-state reset check, the floorplan and
pin checks, the spare cell check and the scan input fanout proof with its
test passed.

Release run
-----------

In a clean clone of a5b3070 beside the locked files, with an empty build
folder, at 8 threads a flow stage::

    make signoff

It started at 01:41:19 and ended at 02:36:31 (3,312 s) with ``signoff: 6
passed, 0 failed``. A first start of the same run, with CI sharing the
machine, was stopped: the machine ran out of memory and killed the
1,000 MHz top's sign-off. CI then ran on its own after the release run (``.ci/run`` with an empty
HOME, in a second clean clone of a5b3070): 30 of 30 steps passed in 498 s
of steps.

============================================ ================ ================ =================
step                                         1,000 MHz        1,150 MHz        wide derivative
============================================ ================ ================ =================
tile to GDS                                  passed, 26 s     passed, 32 s     passed, 26 s
top to GDS                                   passed, 68 s     passed, 68 s     passed, 70 s
tile sign-off                                SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS
                                             716 s            708 s            (``--release``),
                                                                               1,617 s
top sign-off (``--release``)                 SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                                             1,485 s          1,495 s          1,342 s
flat timing, stall and clock reports         passed, 54 s     passed, 48 s     passed, 48 s
scan shift                                   passed, 39 s     passed, 39 s     passed, 30 s
four-state reset check                       passed           passed           passed
floorplan checks and pin tests               passed, 6 s      passed, 5 s      passed, 6 s
spare cells                                  passed, 8 s      passed, 9 s      passed, 10 s
scan input fanout proof and its test         passed, 69 s     passed, 71 s     passed, 60 s
SLVT share                                   passed, 6 s      passed, 6 s      passed, 4 s
============================================ ================ ================ =================

Each tile run passed 28 checks and each top run 30, the lock check among
them; the ``record`` check passed in every run. The final DEF and GDS of
every level are byte for byte the working build's, and those of the
1,150 MHz and wide tops release 1.6's. ``make handoff`` (98 s) wrote 22
views for each speed grade and 24 for the derivative, with the speed
grades' top LEF and bump list equal to release 1.2's (``psr_top.lef: OK``,
``psr_top.bumps.tsv: OK`` for both), and ``make release-kept`` gave::

    release_checksums: 24 of 24 files of the tile equal flow/release_1_4.sha256; passed

``make record-reports REPORT_LAYOUT=final`` in the clone copied the stall
and clock reports of the three builds into ``runs/``; those of the
1,150 MHz grade and the derivative differ from release 1.6's only in the
commit that they name.

Figures of the 1,000 MHz grade
------------------------------

From the sign-off reports of the release run and ``make reports
REPORT_LAYOUT=final`` (the other builds' figures are release 1.6's, in the
run record "Release 1.6"):

====================================== ===================== =====================
figure                                 release 1.6           release 1.7
====================================== ===================== =====================
setup at SS, hold at FF, tile          +24.8, +5.4 ps        +24.8, +5.4 ps
setup at SS, hold at FF, top           +27.1, +4.5 ps        +42.7, +2.9 ps
flat, setup at SS, hold at FF          +23.5, +4.5 ps        +24.5, +5.3 ps
stall, worst row, setup and hold       +326.9, +155.7 ps     +339.7, +157.6 ps
clock insertion and skew, flat (SS)    457.4, 28.6 ps        454.1, 27.1 ps
clock insertion and skew, flat (FF)    269.5, 20.5 ps        268.1, 20.2 ps
static drop per rail, tile plus top    1.30% VDD, 1.35% VSS  1.30% VDD, 1.35% VSS
workload power at TT, whole design     297.91 mW             297.92 mW
top's own cells                        18.67 mW              18.68 mW
placed cells, top                      18,378                18,198
hold cells, input ports and elsewhere  2,155 and 86          2,048 and 19
repeaters                              2,842                 2,845
====================================== ===================== =====================

The top's worst setup path at SS in sign-off runs from
``u_counters.east_count[3]`` into ``u_counters.east_count[31]`` (+42.7 ps);
the worst path from a scan input into a tile, ``scan_in[0]`` into tile 0,
has +57.5 ps. In release 1.6 ``scan_in[10]`` into tile 10 had +27.1 ps and
the counter path +45.4 ps. Why the scan input paths gained was not traced;
they are routed anew in this layout.

Not run or not covered
----------------------

* The leaf order stitches each leaf's flops nearest first from wherever the
  last leaf ended, with no aim at wire length beyond that; the scan links'
  driver-to-SI length went from 9,206 um to 9,321 um on the placed top.
* The reference that the flow picks with both corners loaded is not always
  the one sign-off picks with one corner: on ``top_1000_r4`` sign-off's
  worst hold at FF (+2.9 ps, a ``west_data`` port path) is 2.2 ps under the
  flow's +5.1 ps, within the 0.6 to 3.5 ps seen on earlier layouts of this
  flow and covered by the routed margin of 5 ps.
* The 1,150 MHz grade and the wide derivative still stitch by location alone
  and pick the port budgets' reference on bare pins; their hold cells have
  no limit of their own (the wide derivative keeps a routed hold margin of
  12 ps for the same reference).
* The ECO stage, shared with the tiles, still reads the constraints on bare
  pins; on these layouts it found nothing to repair.
* Test patterns for the 1,000 MHz top are not generated here; the scan
  shift simulation flushes every chain.
