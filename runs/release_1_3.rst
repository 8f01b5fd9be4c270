Release 1.3
===========

State: commit a8ea3ce, cloned afresh beside the project's other checkouts
with an empty build folder, on 15 cores, sign-off command 1.6d. Release 1.3
is ``STATUS.WEST_ORDER`` and ``PARAMS.REVISION`` made in metal alone on
release 1.2's final top (run record: Release 1.3 in metal on release 1.2's
final top). The run was, in this order::

    make signoff
    signoff run signoff/psr_tile.toml --release --out build/signoff/release_psr_tile
    signoff run signoff/psr_top.toml --release --out build/signoff/release_psr_top
    signoff run signoff/psr_top_west_order.toml --release --out build/signoff/release_psr_top_west_order
    make handoff

The three ``--release`` runs went side by side, and ``make handoff`` ran after
them.

Whole sign-off
--------------

``make signoff`` built the tile and release 1.2's top from the RTL to GDS,
then the change on that top, ran ``signoff run`` on all three configurations
against the figures recorded at a8ea3ce, and the project's own checks. It
took 4,165 s and ended with ``signoff: 17 passed, 0 failed``.

=========================================== ========================
step                                        result
=========================================== ========================
tile to GDS                                 passed, 58 s
tile sign-off                               SIGNOFF PASS, 719 s
top to GDS                                  passed, 171 s
top sign-off                                SIGNOFF PASS, 1,378 s
flat timing, stall and clock reports        passed, 117 s
scan shift                                  passed, 69 s
four-state reset check                      passed
floorplan checks (pin check included)       passed, 6 s
spare cells                                 passed, 20 s
ECO to GDS (and the patched synthesis)      passed, 70 s
ECO sign-off                                SIGNOFF PASS, 1,337 s
ECO flat timing, stall and clock reports    passed, 92 s
ECO scan shift                              passed, 43 s
ECO four-state reset check                  passed
ECO floorplan check                         passed, 15 s
ECO spare cells                             passed, 19 s
ECO layers against release 1.2              passed, 49 s
=========================================== ========================

::

    SIGNOFF PASS psr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS psr_top_west_order: 31 passed; not applicable: antenna, rebuilt, faults
    spare cells: 14 clusters, 126 cells and 28 ties in build/west_order/final/psr_top.def, 8 used by the change
    gds layers: 7 of 45 layers differ, 1 cells differ in their instances
    gds layers: passed, only M1,M2,M3,M4,V1,V2,V3 may differ

Release 1.2's top of this run is byte for byte the release's (final DEF,
netlist and GDS at the checksums of the release run at d4f8cf7), and the
changed top's final DEF and GDS are byte for byte those of the working build
from which its sign-off figures were recorded.

The changed top
---------------

================================== =================== =================== ==================
figure                             release 1.2 (top)   release 1.3         target
================================== =================== =================== ==================
setup at SS, mode func             +38.9 ps            +38.1 ps            at least +25 ps
hold at FF                         +4.5 ps             +4.5 ps             at least +3.5 ps
flat setup at SS, flat hold at FF  +24.6, +4.5 ps      +24.6, +4.5 ps      no violation
stall report, worst rows           +295.6, +151.2 ps   +295.6, +151.2 ps   within 1 ps of
                                                                           release 1.2's
stall report, largest change of a  --                  0.2 ps setup,       within 1 ps
row                                                    0.1 ps hold
clock insertion, skew (SS)         445.1, 29.8 ps      445.1, 29.8 ps      595, 100 ps
static drop, tile plus top         1.30% VDD, 1.35%    1.30% VDD, 1.35%    3%
                                   VSS                 VSS
power (workload, TT)               297.18 mW           297.18 mW           --
placed cells                       18,440              18,440              unchanged
cells added, removed, moved,       --                  0, 0, 0, 0          0 each
resized
nets rerouted                      --                  23                  at most 23
wire length, vias                  737,891 um,         738,044 um,         --
                                   243,003             243,177
================================== =================== =================== ==================

``frozen`` passed 18 of 18 items with no ``except`` entry: ports, pins, pin
order, outline, clock tree and base layers, and the layers M5 to M9, Pad and
V4 to V9. ``equiv`` proved the changed netlist equal to the synthesis of the
patched RTL, and ``goals`` passed 9 of 9. The GDS comparison found
differences on M1, V1, M2, V2, M3, V3 and M4 alone, in the top cell (94 via
instances gone and 268 new, and the wires of those layers). The stall and
clock reports of the changed top are ``runs/stall_report_west_order.rst``
and ``runs/clock_report_west_order.rst``, generated by this run.

The flow's own timing of the paths through the used spares is in the ECO's
run record. The worst hold of a new path at FF is +20.4 ps, from the west-only
event register through the OAI22 into the new flop.

Release runs
------------

Each run applies the release bars, under which an open item fails. Their last
lines::

    SIGNOFF PASS psr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS psr_top_west_order: 31 passed; not applicable: antenna, rebuilt, faults

The tile's record check met all 18 recorded figures, the top's all 20 and the
changed top's all 19. At the top the goals passed 6 of 6 (setup +38.9 ps,
18,440 placed cells, the top's own cells 17.937 mW), and at the changed top 9
of 9 (0 cells added, removed, moved and resized, 23 nets rerouted of at most
23, setup +38.1 ps of at least +25 ps, merge rate 100% and latency 13
cycles).

The three runs did not pass at the first try. Started side by side with the
tile's, the top's run was killed by the kernel when the machine ran out of
memory (exit 137, after 1,732 s), and the changed top's run failed
``gatesim`` because one of its netlist simulations gave no verdict within
its 20 minutes (``final/test=workload`` from seed 2, and the runs after it
not run), while the other checks of that run passed. The same simulations had
passed in ``make signoff`` of this checkout (24 of 24). The tile's run passed
(2,378 s). Both were run again, two at a time, with nothing changed: the top's
passed in 2,308 s and the changed top's in 2,034 s, with ``gatesim`` 24 of 24
in each. Three sign-off runs of a top at once do not fit this machine.

Hand-off
--------

``make handoff`` (109 s) wrote the 22 views of release 1.2 under
``build/handoff`` and the 12 views of the changed top under
``build/handoff_west_order``, each listed with the commit a8ea3ce. Every view
of release 1.2 has the checksum of release 1.2's run (so the tile's are
release 1.0's), and the changed top's LEF, bump list and both SDC files are
byte for byte release 1.2's. The changed top's GDS, netlist, LVS netlist,
Liberty and SPEF at SS and FF are new, and its spare list marks 8 cells used
and the rest free::

    spare_merge_east_flop	SDFHx1_ASAP7_75t_R	175.824	133.920	N	used
    eco-handoff-views: LEF and bump list equal the release's

Not run
-------

No crosstalk analysis, and no LVS tool on the hand-off LVS netlist, as for
earlier releases. The neighbourhood picture of the change could not be drawn
(the viewer refused any finer resolution than the whole die's), so the
picture of the change is the whole die with the used spares marked
(``runs/psr_top_west_order_route.png``).
