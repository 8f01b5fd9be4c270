Release 1.2
===========

State: commit d4f8cf7, cloned afresh beside the project's other checkouts
with an empty build folder, on 15 cores, sign-off command 1.6d. Release 1.2
is the top placed and routed again at release 1.0's outline and pins, with
release 1.1's function in the RTL, and the tile of release 1.0 (run record:
Top implemented again). The run was, in this order::

    make signoff
    signoff run signoff/psr_tile.toml --release --out build/signoff/release_psr_tile
    signoff run signoff/psr_top.toml --release --out build/signoff/release_psr_top
    make handoff

The two ``--release`` runs went side by side, and ``make handoff`` ran after
both.

An earlier clean-checkout run, of commit 47da720, passed every step and both
release runs too (top setup +37.1 ps, hold +4.9 ps), but its top's LEF was not release 1.0's: the floorplan's
pin assignment had moved 2,205 of the 3,260 signal pins, since it follows
the synthesized netlist, which release 1.1's change had changed. That run
is not the release. Its top is run 17 of the run record "Top implemented
again", and the pins are fixed from run 18 on, which is this release's
layout.

Sources
-------

The sources are release 1.1's patched copy. ``make eco-src`` in a checkout
of b328e4c applied ``eco/order_rows.patch`` to a copy of the sources and
generated the cases with the patched model, and ``diff -r`` of that copy's
``rtl``, ``model``, ``tb`` and ``tests/cases`` against this checkout's found
no difference.

Whole sign-off
--------------

``make signoff`` built both levels from the RTL to GDS, ran ``signoff run``
on each against the figures recorded at d4f8cf7, then the project's own
checks. It took 2,498 s and ended with ``signoff: 9 passed, 0 failed``.

=========================================== ========================
step                                        result
=========================================== ========================
tile to GDS                                 passed, 62 s
tile sign-off                               SIGNOFF PASS, 664 s
top to GDS                                  passed, 146 s
top sign-off                                SIGNOFF PASS, 1,449 s
flat timing, stall and clock reports        passed, 106 s
scan shift                                  passed, 52 s
four-state reset check                      passed
floorplan checks (pin check included)       passed, 5 s
spare cells                                 passed, 14 s
=========================================== ========================

::

    SIGNOFF PASS psr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    hold, input ports: 2067 buffers, limit 2171, within
    hold, elsewhere: 43 buffers, limit 85, within
    repeaters: 3201 buffers, limit 3800, within
    pin check: passed, 3260 signal pins as listed in flow/psr_top/pins.tsv

The top's final DEF and GDS of this run are byte for byte those of the
working build from which the sign-off figures were recorded.

Release runs
------------

Both runs apply the release bars, under which an open item fails. The
tile's took 980 s and the top's 1,661 s. Their last lines::

    SIGNOFF PASS psr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the top, the goals passed all six items (merge rate 100%, latency 13
cycles, die area 93,198 um2, placed cells 18,440 of at most 19,800, setup at
SS in mode func +38.9 ps of at least +25 ps, the top's own cells 17.937 mW of
at most 19.89 mW), and the record check met all 20 recorded figures. At the
tile, the record check met all 18. The checks that do not apply are those of
every earlier run: nothing is frozen, the kit has no antenna rules, no view
is rebuilt, no fault of the project's own is listed, and the tile has no
macro and no level below it.

Figures
-------

From this run. The figures of release 1.1 are from its run record.

========================================== ================ ================
figure                                     release 1.1      release 1.2
========================================== ================ ================
setup at SS, top (sign-off)                +32.65 ps        +38.9 ps
hold at FF, top (sign-off)                 +6.503 ps        +4.5 ps
flat setup at SS (tile's own path)         +24.5 ps         +24.6 ps
flat hold at FF, func and shift            +6.5 ps          +4.5 ps
stall, worst setup at SS                   +328.8 ps        +295.6 ps
                                                            (``g_tile[14]``)
stall, worst hold at FF                    +145.8 ps        +151.2 ps
                                                            (``g_tile[5]``)
clock insertion, skew (SS, flat)           467.6, 36.7 ps   445.1, 29.8 ps
clock insertion, skew (FF, flat)           --               263.4, 21.6 ps
power (workload run, TT)                   299.148 mW       297.18 mW
the top's own cells                        19.9 mW          17.94 mW
placed cells of the top                    23,017           18,440
hold cells at the input ports              5,331            2,067
hold cells elsewhere                       85               43
repeaters                                  4,368            3,201
cell area of the top                       2,948.1 um2      2,598.5 um2
wire length of the top                     736,809 um       737,891 um
static drop of the top, VDD and VSS        1.04%, 1.06%     1.04%, 1.06%
DRC markers of rules not judged (top)      174,874          176,870
scan chains                                16, as listed in the integration notes (Scan), unchanged
========================================== ================ ================

The buffer classes are those of ``doc/psr_top_buffers.rst``, which ``make
top-buffer-classes`` wrote from this run's final top, and ``make reports``
judged them against their limits (2,171, 85 and 3,800) in this run. The
stall report ``runs/stall_report.rst`` and the clock report
``runs/clock_report.rst`` were generated in this run (``make record-reports
REPORT_LAYOUT=final``), and the picture ``runs/psr_top_route.png`` was drawn
from its final top (``make top-draw-routed``).

Hold need of one west and one local bit
---------------------------------------

``make hold-need`` on this run's routed top, and with ``HOLD_NEED_DB`` set
to release 1.0's routed top, built from 5fd8109 in a checkout of its own.
Release 1.1's ECO moved no cell and changed only the fan-in of the merge
control's changed registers, so release 1.0's port paths are release 1.1's. The need is the required time less the port's
arrival, on the flow's extraction, with the 5% derates and without them:

=========== ================ ====== ============ =========== ============== ==========================
layout      bit              corner need,        need, no    pad, slack     cells on the path
                                    derated (ps) derate (ps) (ps)
=========== ================ ====== ============ =========== ============== ==========================
before      ``west_data[5]`` FF     64.3         38.0        97.1, +32.9    8 ``BUFx2``
before      ``west_data[5]`` SS     90.8         46.3        187.7, +96.9   8 ``BUFx2``
before      ``loc_data[5]``  FF     46.0         19.6        64.0, +18.0    4 ``BUFx2``
before      ``loc_data[5]``  SS     73.0         26.8        127.8, +54.8   4 ``BUFx2``
release 1.2 ``west_data[5]`` FF     53.6         28.2        70.2, +16.6    ``HB3xp67``, ``HB4xp67``
release 1.2 ``west_data[5]`` SS     65.5         21.8        117.9, +52.4   ``HB3xp67``, ``HB4xp67``
release 1.2 ``loc_data[5]``  FF     39.9         14.2        56.4, +16.6    ``BUFx2``, ``HB1xp67``
release 1.2 ``loc_data[5]``  SS     57.2         12.1        93.4, +36.2    ``BUFx2``, ``HB1xp67``
=========== ================ ====== ============ =========== ============== ==========================

"Before" is release 1.0's routed top, whose port paths release 1.1 kept.
The derates add 25 to 26 ps to the need at FF in both layouts. The west
bit's port buffer is now the ``HB3xp67`` delay cell itself, and one
``HB4xp67`` covers the rest; the local bit keeps its port buffer and one
``HB1xp67``. Both keep 16.6 ps at FF, more than the 5 ps of the flow's
margin.

Hand-off views
--------------

``make handoff`` wrote the 22 views of both levels in 100 s. Its last
lines::

    spare cells: 14 clusters, 126 cells and 28 ties in build/psr_top/final/psr_top.def
    spare check: passed
    handoff: 22 views checked, listed in build/handoff/MANIFEST.tsv

Every manifest row names commit d4f8cf7 without ``-dirty``. The views were
set against those of release 1.0, which ``make handoff`` built again in a
checkout of 5fd8109 on this machine, with the checksums of the run record
"Release 1.0". ``cmp`` found the top's LEF and bump list equal to release
1.0's byte for byte, and every view of the tile has release 1.0's checksum.
The top's SDC files differ only in the register whose clock pin the port
budgets count from (``clk`` at ``west_data_q[912]$_DFF_P_/CLK``, ``hclk``
at ``u_regs.ahb_rdata[17]$_DFFE_PP_/CLK``, where release 1.0 named
``east_tag[6]$_DFF_P_`` and ``u_regs.slices[20]$_DFF_P_``).

=============================== =========== ================== ===================
file (``build/handoff``)        bytes       SHA-256 (first 12) against release 1.0
=============================== =========== ================== ===================
psr_tile/psr_tile.gds           18,590,342  54a13235377f       equal
psr_tile/psr_tile.lef           50,853      cea724941fb0       equal
psr_tile/psr_tile_SS.lib        827,615     3127e13dd9a1       equal
psr_tile/psr_tile_FF.lib        828,562     4f9a88879538       equal
psr_tile/psr_tile.v             1,571,580   0aca9ec5c797       equal
psr_tile/psr_tile.lvs.v         5,024,472   174b1ed9ade6       equal
psr_tile/psr_tile_SS.spef       11,832,204  ec1e467f8a29       equal
psr_tile/psr_tile_FF.spef       11,832,204  ec1e467f8a29       equal
psr_tile/psr_tile.func.sdc      1,727       62204435fdba       equal
psr_tile/psr_tile.shift.sdc     1,720       81b5d1a63122       equal
psr_top/psr_top.gds             96,613,732  a45fe7bea8df       changed
psr_top/psr_top.lef             528,477     c6ec8434fe46       equal
psr_top/psr_top_SS.lib          8,946,413   b68bb811f957       changed
psr_top/psr_top_FF.lib          8,802,872   d3d4f800edd0       changed
psr_top/psr_top.v               2,117,557   2041af9d0e10       changed
psr_top/psr_top.lvs.v           40,251,434  a01e4bddd0c4       changed
psr_top/psr_top_SS.spef         70,911,788  ba1e9b04b9ca       changed
psr_top/psr_top_FF.spef         70,911,788  ba1e9b04b9ca       changed
psr_top/psr_top.func.sdc        5,054       8b013deb58b0       changed
psr_top/psr_top.shift.sdc       5,179       9a1ae6a17a8b       changed
psr_top/psr_top.bumps.tsv       1,660       a427b284e0a8       equal
psr_top/psr_top.spares.tsv      8,995       e02cb545cde5       new
=============================== =========== ================== ===================

Continuous integration
----------------------

``.ci/run`` on another clean checkout of d4f8cf7 with an empty ``HOME``,
beside this run's ``make signoff``, ended with ``ci: 9 passed, 0 failed``
and exit 0, its steps taking 488 s in all. Its top floorplan check holds the
placed top to the pin list.

What is not closed
------------------

Nothing stands in ``signoff/pending``, every target of release 1.2 is met,
and both release runs passed. What the run records "Release 1.0" and
"Release 1.1" list as not closed still stands, but for the bus repeaters,
which release 1.2 brought to the slew-limited spacing: the typical-only SRAM
view, the sampled DRC and the LVS that traces metal only, no crosstalk
analysis, the banks' added 5 mW, the two surviving mutants, the untimed
capture mode, ``PARAMS`` that cannot tell the releases apart, and the bench
that compares ``STATUS.ORDER`` at register reads. Release 1.2 adds or
changes:

* The hold margins are thinner than release 1.1's: +4.5 ps at the top and
  in flat timing at FF (+6.5 ps before), +5.4 ps in the tile. The flow's
  hold repair keeps 5 ps, and sign-off's worst hold came out under the
  flow's by 0.6 to 3.5 ps on four layouts and by 0.6 ps on this one (flow
  +5.1 ps).
* Some input ports carry hold repair buffers beyond their delay cell, where
  the estimate on global routes was short: 142 buffers beside 1,925 delay
  cells at the input ports.
* The spare flops are on no scan chain, so scan does not test them until a
  change uses them and stitches them in.
* The sign-off lock holds release 1.1's testbench, so the lock check fails
  at the commits of releases 1.0 and 1.1 (README, Releases 1.0 and 1.1).
* The top's hand-off SDC names another reference register than release
  1.0's, picked on the new tree.
