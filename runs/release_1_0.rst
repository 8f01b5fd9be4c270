Release 1.0
===========

State: commit 5fd8109, cloned afresh beside the project's other checkouts
with an empty build folder, on 15 cores, sign-off command 1.6d. The locked
limits of both levels now hold the outline of the RTL freeze as a goal on
``die_area_um2`` (tile at most 3,597 um2, top at most 93,199 um2). The run
was, in this order::

    make signoff
    signoff run signoff/psr_tile.toml --release --out build/signoff/release_psr_tile
    signoff run signoff/psr_top.toml --release --out build/signoff/release_psr_top
    make handoff

The two ``--release`` runs went side by side (7 and 8 cores), after ``make
signoff`` had built both levels and passed its own sign-off runs.

Whole sign-off
--------------

``make signoff`` rebuilt both levels from the RTL to GDS, each through its new
ECO stage, ran ``signoff run`` on each against the figures recorded at
54b67ec (the tile's unchanged since 0c2323b), then the project's own checks.
It took 1,172 s.

=========================================== ========================
step                                        result
=========================================== ========================
tile to GDS                                 passed, 30 s
tile sign-off                               SIGNOFF PASS, 352 s
top to GDS                                  passed, 75 s
top sign-off                                SIGNOFF PASS, 633 s
flat timing, stall and clock reports        passed, 50 s
scan shift                                  passed, 29 s
four-state reset check                      passed
floorplan checks                            passed, 2 s
=========================================== ========================

::

    SIGNOFF PASS psr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 8 passed, 0 failed

The ECO stage found nothing to repair at either level and passed the routed
databases on unchanged. Both levels came out with the recorded figures, and
the stall and clock reports equal the ones generated on the integration
build at 54b67ec line for line, so the layouts rebuild exactly from the
committed files. The reports of this run are committed as
``runs/stall_report.rst`` and ``runs/clock_report.rst``.

Release runs
------------

Both runs apply the release bars, under which an open item fails. The tile's
took 452 s and the top's 1,122 s, side by side. Their last lines::

    SIGNOFF PASS psr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The checks that do not apply are the same as in every earlier run: nothing
is frozen, the tile holds no macro, the kit has no antenna rules, no
committed view is rebuilt, the tile has no level below it, and no fault of
the project's own is listed. The goals check passed at both levels with the
outline goals, and the record check met every recorded figure (18 at the
tile, 19 at the top).

Hand-off views
--------------

``make handoff`` then wrote the 21 views of both levels from the layouts of
this run in 25 s. Its last line::

    handoff: 21 views checked, listed in build/handoff/MANIFEST.tsv

Every row of the manifest names commit 5fd8109 without ``-dirty``. The
tile's GDS, LEF and SS and FF Liberty and the top's GDS have the same
checksums as the inputs listed in the report of the top's sign-off run, and
the tile's GDS the same as in its own. The views are described in the integration
notes (Hand-off views), and the run record "Hand-off views of both levels"
compares the tile's Liberty with flat timing.

=============================== =========== ===========================
file                            bytes       SHA-256 (first 12)
=============================== =========== ===========================
psr_tile/psr_tile.gds           18,590,342  54a13235377f
psr_tile/psr_tile.lef           50,853      cea724941fb0
psr_tile/psr_tile_SS.lib        827,615     3127e13dd9a1
psr_tile/psr_tile_FF.lib        828,562     4f9a88879538
psr_tile/psr_tile.v             1,571,580   0aca9ec5c797
psr_tile/psr_tile.lvs.v         5,024,472   174b1ed9ade6
psr_tile/psr_tile_SS.spef       11,832,204  ec1e467f8a29
psr_tile/psr_tile_FF.spef       11,832,204  ec1e467f8a29
psr_tile/psr_tile.func.sdc      1,727       62204435fdba
psr_tile/psr_tile.shift.sdc     1,720       81b5d1a63122
psr_top/psr_top.gds             96,177,960  3e5dae447985
psr_top/psr_top.lef             528,477     c6ec8434fe46
psr_top/psr_top_SS.lib          8,945,466   316cef2eeede
psr_top/psr_top_FF.lib          8,809,346   7c03c591c209
psr_top/psr_top.v               2,429,519   6ad39c28ddd8
psr_top/psr_top.lvs.v           39,983,030  df59031ffe22
psr_top/psr_top_SS.spef         70,941,911  a3bbe0f12492
psr_top/psr_top_FF.spef         70,941,911  a3bbe0f12492
psr_top/psr_top.func.sdc        5,034       f320a0ddd6eb
psr_top/psr_top.shift.sdc       5,159       06f8740e5c63
psr_top/psr_top.bumps.tsv       1,660       a427b284e0a8
=============================== =========== ===========================

The SS and FF SPEF of a level are one extraction, since the kit has one set
of RC rules, so their checksums agree.

Continuous integration
----------------------

``.ci/run`` on another clean checkout of 5fd8109 with an empty ``HOME``
ended with ``ci: 9 passed, 0 failed`` in about six minutes.

Figures
-------

=================================== ================== ===================
figure                              psr_tile           psr_top
=================================== ================== ===================
die area (goal)                     3,596.2 um2        93,198.4 um2
                                    (at most 3,597)    (at most 93,199)
setup at SS, hold at FF             +24.8, +5.4 ps     +32.7, +6.5 ps
flat setup at SS, hold at FF        --                 +24.5, +6.5 ps (16
                                                       tiles and the top)
stall, worst over 16 tiles          --                 +328.8 ps setup
                                                       (``g_tile[14]``),
                                                       +145.8 ps hold
                                                       (``g_tile[5]``)
clock insertion, skew (SS, flat)    --                 467.6 ps, 36.7 ps
                                                       over 48,308 flops
static drop, VDD and VSS            0.26%, 0.29%       1.04%, 1.06%
power (workload run, TT)            6.918 mW           299.1 mW
placed cells                        12,506             22,996
wire length                         56,955 um          736,396 um
mutants caught (all, control)       28/30, 15/20       29/30, 19/20
line and branch coverage            (the top's bench)  100%, 99.4%
=================================== ================== ===================

The top's figures moved from the run record "First routed top and its
sign-off" (0c2323b) because of the buffer and hold changes of the run record
"Buffers of the top": setup +46.4 to +32.7 ps, hold +5.5 to +6.5 ps, placed
cells 36,423 to 22,996, wire length 779,254 to 736,396 um and power 305.9 to
299.1 mW. They were recorded with ``--record`` at 54b67ec on the integration
build, and this run met them.

What is not closed
------------------

Nothing stands in ``signoff/pending``, and both release runs passed. These
points stay open, with their reasons:

* The SRAM macro has a typical-only timing view, derated by 10% at SS and FF,
  and no layout. Every slack into or out of a bank, the banks' power and the
  drop that follows from it are estimates, and DRC and LVS take the banks as
  their LEF pins.
* The sign-off DRC deck runs on sampled windows (36 of the tile's 44, 195 of
  the top's 972) and leaves out the rules that stock cells break (11 at the
  tile, 17 at the top). LVS traces metal and vias to the cells' pins and
  extracts no device, since the kit has no LVS deck.
* Nothing analyzes crosstalk. The router's own crosstalk buffering was turned
  off at the top because no limit asks for it.
* The hold margins are thin: +5.4 ps in the tile, +6.5 ps at the top and in
  flat timing, all at FF.
* The bus repeaters of the top sit 58 to 92 um apart where the slew limit
  needs one every 150 um, about 1,000 more than needed.
* The power of each bank counts 5 mW on top of what its view gives, about
  10.5 mW in all, because the sign-off setting adds the specification's
  5 mW to the view's own power.
* Mutants that survive: a west index bit stuck at 0 in one entry's match
  (only index 23, which never occurs), and the tile's valid bits stuck at 1
  or its reset term lost, which only open clock gates.
* Scan shift is simulated with zero delays, and capture (``test_mode`` at 1,
  ``scan_en`` at 0) is not a timed mode.
