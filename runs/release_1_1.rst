Release 1.1
===========

State: commit b328e4c, cloned afresh beside the project's other checkouts
with an empty build folder, on 15 cores, sign-off command 1.6d. Release 1.1
is release 1.0 with one functional ECO on the routed top: ``ORDER_COUNT``
counts rows (run record: Release 1.1 ECO on the routed top). The run was, in
this order::

    make signoff
    signoff run signoff/psr_top_order_rows.toml --release --out build/signoff/release_psr_top_order_rows
    signoff run signoff/psr_tile.toml --release --out build/signoff/release_psr_tile
    signoff run signoff/psr_top.toml --release --out build/signoff/release_psr_top
    make handoff

The ECO's and the tile's ``--release`` runs went side by side, and the top's
started when the tile's had ended. ``make handoff`` ran after all three.

Whole sign-off
--------------

``make signoff`` rebuilt both levels of release 1.0 from the RTL to GDS, ran
``signoff run`` on each, then the project's own checks, then applied the
patch to a copy, synthesized it, made the ECO on the release's routed top,
checked its except list, ran the ECO configuration's whole sign-off and the
project's own checks on the changed top. It took 2,333 s and ended with
``signoff: 15 passed, 0 failed``.

=========================================== ========================
step                                        result
=========================================== ========================
tile to GDS                                 passed, 33 s
tile sign-off                               SIGNOFF PASS, 364 s
top to GDS                                  passed, 82 s
top sign-off                                SIGNOFF PASS, 782 s
flat timing, stall and clock reports        passed, 57 s
scan shift                                  passed, 32 s
four-state reset check                      passed
floorplan checks                            passed, 3 s
ECO to GDS (patch, synthesis, cone, ECO)    passed, 40 s
ECO except list                             passed, 1 s
ECO sign-off                                SIGNOFF PASS, 828 s
ECO flat timing, stall and clock reports    passed, 67 s
ECO scan shift                              passed, 32 s
ECO four-state reset check                  passed
ECO floorplan checks                        passed, 11 s
=========================================== ========================

::

    SIGNOFF PASS psr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS psr_top_order_rows: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.0 rebuilt exactly: the top's stall report of this run equals
``runs/stall_report.rst`` line for line below its header, and the 21 views
of ``make handoff`` have the checksums given in the run record "Release
1.0". The ECO's final layout is the one built in the working build (same
DEF and GDS checksums), so the pictures ``runs/psr_top_order_rows_route.png``
and ``runs/psr_top_order_rows_patch.png`` show this release's layout.

Release runs
------------

All three runs apply the release bars, under which an open item fails. The
ECO's took 1,223 s, the tile's 551 s and the top's 1,167 s. Their last
lines::

    SIGNOFF PASS psr_top_order_rows: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS psr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the ECO's run, [frozen] passed all seven items (ports, pins, pin order,
outline, placement and clock tree with no change outside the except list,
and no except name unused; the list allowed 104 placement changes and one
clock tree change), the goals passed all six (cells added 125 of at most
300, removed 104 of at most 300, moved 0 of at most 0, and the locked goals
of merge rate, latency and die area), and the record check met all 19
recorded figures. Its equivalence check proved the changed netlist's 1,068
outputs and 3,846 registers' next states equal to the copy's synthesis with
``scan_en`` and ``test_mode`` at 0 (the 16 scan outputs are not compared
there; the scan shift simulation covers the chains). Its bench ran the
patched testbench's 12 runs on the patched RTL, and its gate-level
simulation the same runs on the synthesized and the final netlist. Mutants caught 29 of 30 (all) and 19 of 20 (control), and
coverage was 100% of lines and 99.4% of branches, as at release 1.0; the
survivors are the two of release 1.0, neither in the new logic.

ECO figures
-----------

From the ECO's release run, against the top's release run of release 1.0 in
the same checkout.

================================ ========================== ==========================
figure                           release 1.0                release 1.1
================================ ========================== ==========================
setup at SS, func                +32.68 ps                  +32.65 ps
setup at SS, shift               +375.38 ps                 +375.38 ps
hold at FF, func                 +6.503 ps                  +6.503 ps
hold at FF, shift                +6.503 ps                  +6.503 ps
flat setup at SS, func           +24.5 ps                   +24.5 ps
flat hold at FF, func and shift  +6.5 ps                    +6.5 ps
stall, worst setup at SS         +328.8 ps (``g_tile[14]``) +328.8 ps (``g_tile[14]``)
stall, worst hold at FF          +145.8 ps (``g_tile[5]``)  +145.8 ps (``g_tile[5]``)
clock insertion, skew (SS, flat) 467.6, 36.7 ps             467.6, 36.7 ps
flops timed at the clock         48,308                     48,309
power (workload run, TT)         299.144 mW                 299.148 mW
cell area                        2,946.3 um2                2,948.1 um2
wire length                      736,396 um                 736,809 um
synthesized cells (top's own)    9,347                      9,383
cells added, removed, moved      --                         125, 104, 0
cells resized                    --                         0
nets rerouted                    --                         430
scan chain 6                     3,125, inverted            3,126, true
================================ ========================== ==========================

The stall report of the changed top is ``runs/stall_report_order_rows.rst``
and its clock report ``runs/clock_report_order_rows.rst``, both generated in
this run. Four stall rows moved by at most 0.8 ps (``g_tile[6]`` to
``g_tile[9]``), the worst rows not at all, and no figure of the clock
report (insertion at each instance and bank pin, skew) moved by more than
0.1 ps.

Hand-off views
--------------

``make handoff`` wrote the 21 views of release 1.0 and the 11 views of the
changed top in 55 s. Its last lines::

    handoff: 21 views checked, listed in build/handoff/MANIFEST.tsv
    handoff: 11 views checked, listed in build/handoff_order_rows/MANIFEST.tsv
    cmp build/handoff_order_rows/psr_top/psr_top.lef build/handoff/psr_top/psr_top.lef
    cmp build/handoff_order_rows/psr_top/psr_top.bumps.tsv build/handoff/psr_top/psr_top.bumps.tsv
    eco-handoff-views: LEF and bump list equal release 1.0's

Every manifest row names commit b328e4c without ``-dirty``. The changed
top's GDS has the checksum of the GDS listed in the ECO release run's
inputs. The tile's views are release 1.0's, unchanged.

=================================== ========== ================== ===================
file (``build/handoff_order_rows``) bytes      SHA-256 (first 12) against release 1.0
=================================== ========== ================== ===================
psr_top/psr_top.gds                 96,254,818 977b9a7d35a0       changed
psr_top/psr_top.lef                 528,477    c6ec8434fe46       equal
psr_top/psr_top_SS.lib              8,944,755  f94ca8843af8       changed
psr_top/psr_top_FF.lib              8,808,594  2861746cfda7       changed
psr_top/psr_top.v                   2,439,362  68c00a68407d       changed
psr_top/psr_top.lvs.v               39,989,303 44bebdf478b4       changed
psr_top/psr_top_SS.spef             71,005,288 4b96c659cc60       changed
psr_top/psr_top_FF.spef             71,005,288 4b96c659cc60       changed
psr_top/psr_top.func.sdc            5,034      f320a0ddd6eb       equal
psr_top/psr_top.shift.sdc           5,159      06f8740e5c63       equal
psr_top/psr_top.bumps.tsv           1,660      a427b284e0a8       equal
=================================== ========== ================== ===================

Continuous integration
----------------------

``.ci/run`` on another clean checkout of b328e4c with an empty ``HOME``
ended with ``ci: 10 passed, 0 failed`` in 518 s, the release 1.1 patch and
its bench among the steps.

What is not closed
------------------

Nothing stands in ``signoff/pending``, and all three release runs passed.
What the run record "Release 1.0" lists as not closed still stands for
release 1.1, since the ECO changed neither the tile nor the top's floorplan,
grid or tree: the typical-only SRAM view, the sampled DRC and the LVS that
traces metal only, no crosstalk analysis, the thin hold margins (tile
+5.4 ps, top +6.5 ps at FF), the bus repeaters, the banks' added 5 mW, the
two surviving mutants, and the untimed capture mode. Release 1.1 adds:

* ``PARAMS`` reads the same in release 1.0 and 1.1, so software cannot tell
  from the block which ``ORDER_COUNT`` it counts (integration notes, Release
  1.1).
* The bench checks ``STATUS.ORDER`` at every register read, not at every
  clock edge, since it sees the block only at its ports (design review,
  Release 1.1: ORDER_COUNT counts rows, C7).
* The ECO stage test allows the router's warning DRT-9890 for its own
  reroute of the spoiled copy.
