Release 1.3 in metal on release 1.2's final top
===============================================

Release 1.3 takes eight spare cells of release 1.2's top into use for
``STATUS.WEST_ORDER`` and ``PARAMS.REVISION`` (specification, Release 1.3: a
change in metal). This record covers the ECO stage's tries and the first whole
sign-off run of the changed top, all in the working build at release 1.2's
layout, which make rebuilt bit for bit (the final DEF, netlist and tile GDS
have the checksums of the release run at d4f8cf7).

Nets
----

The queries of ``eco/west_order.nets`` found every net that the change joins
(``build/west_order/eco/nets.tsv``; table in the specification). Two queries
first found nothing, and the query tool failed on them as it should:

.. code-block:: text

   status_load: no net carries it or its complement
   params_select: no net carries it or its complement

The core's STATUS load (``read_load & status_select``) is no single net, so
the change builds it from a NAND2. The PARAMS select of the netlist includes
the core wait (``!core_wait & request_word == 3``, the AND3 ``_14046_``), so
the query was written that way, and ``ahb_load`` includes the completion of a
core read, as the AO21 ``_13939_`` does.

Routing tries
-------------

Every try started from ``build/psr_top/final/psr_top.def`` with its fill and
routed 23 changed nets on M2 to M4 in the scratch copy (8 new, 8 that lost a
pin, 7 that gained pins only). Each took under 10 s.

=== ====================================================== =============================================
try branch of a net that gained pins                        result
=== ====================================================== =============================================
1   to the nearest old pin, with the old wires on that pin  scratch clean; spliced layout 3 cut shorts (V1)
    left out of the scratch copy                            where the branch's via overlapped the old one
2   to a temporary pin on the nearest straight piece of     26 router violations in the scratch copy, 4
    the old wire, cut in two around the pin                 of them against other nets (V3 spacing, one
                                                            M3 short near ``_08418_``)
3   the old wires held as the branch net's own special      226 violations: the old pins stayed on the old
    wiring                                                  net and touched its wires
4   to the nearest old pin, with the old wires on that pin  scratch: 0 violations in the router's last
    held as another net's                                   round; spliced layout: 0 faults, 0 violations
=== ====================================================== =============================================

The check stage stopped on try 1 as it should:

.. code-block:: text

   violation type: Cut Short
   	srcs: net:_08647_
   	bbox = (173.5740, 148.1400) - (173.5920, 148.1580) on Layer V1
   eco: 3 design rule violations, listed in build/west_order/reports/5_1_eco_drc.rpt

In try 1 the router could not see the old via on the pin and put its own on
top of it. In try 4 it sees the old via as another net's metal, so it lands
the branch at another access point of the pin with full spacing. The 14
faults that the router still counts in the scratch copy are the old vias on
the branch pins (seven shorts and seven minimum areas), which are one net
once spliced. Try 4 is the stage as committed.

Results
-------

The flow's check of the spliced layout (``eco_check.log``): wiring check 0
faults, design rule check 0 violations, setup +29.1 ps at SS and hold +5.1 ps
at FF, as on release 1.2. The paths through the used spares
(``reports/5_1_eco_spares.rpt``), worst of each:

========================== ================================================= ============ ============
through                    path                                              setup SS     hold FF
========================== ================================================= ============ ============
``spare_merge_east_oai22`` ``order_west_event`` to the new flop              --           +20.4 ps
``spare_merge_east_flop``  new flop to ``u_counters.read_data[7]``           +671.8 ps    +55.5 ps
``spare_counters_nand2``   ``u_request_sync`` to ``read_data[7]``            --           +123.9 ps
``spare_regs_aoi22``       ``ahb_rdata[25]`` to itself                       --           +71.8 ps
``spare_regs_mux2``        ``ahb_rdata[24]`` to itself                       --           +90.5 ps
========================== ================================================= ============ ============

A dash is a path whose setup slack the report holds but this table leaves
out, because it is far from binding (every setup slack through a spare is
above +600 ps at SS, see the report). No path needed hold padding.

The whole sign-off run of ``signoff/psr_top_west_order.toml`` in the working
build passed every check but ``record``, which had no row for the new
configuration yet (30 passed; antenna, rebuilt and faults not applicable):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 106 s
   PASS  frozen       18 of 18 items passed, 285 s
   PASS  drc          3 of 3 items passed, 1405 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for psr_top_west_order: run once with --record, and commit it
   figures: ... setup_slack_ns=0.03807 hold_slack_ns=0.004485 ... power_mw=297.18

``frozen`` passed all 18 items: ports, pins, pin order, outline, clock tree
and base layers unchanged, and no change on M5 to M9, Pad and V4 to V9. Its
figures were 0 cells added, removed, moved and resized, and 23 nets rerouted
against the goal of 23. ``equiv`` proved the changed netlist equal to the
synthesis of the patched RTL, with the spare flop matched to
``u_merge_ctrl.error_west_order``.

================================== =============== ===============
figure                             release 1.2     release 1.3
================================== =============== ===============
setup at SS (sign-off)             +38.9 ps        +38.1 ps
hold at FF (sign-off)              +4.5 ps         +4.5 ps
cells added, removed, moved,       --              0, 0, 0, 0
resized
nets rerouted                      --              23
power (workload)                   297.2 mW        297.18 mW
================================== =============== ===============

The GDS files of the two tops differ on M1, V1, M2, V2, M3, V3 and M4 alone
(``make eco-gds-layers``; 94 via instances gone and 268 new in the top cell,
no change in any other cell). The same comparison with M4 left out of the
allowed layers failed, as it should. The project's other checks of the changed
top passed: scan shift of all 16 chains, the four-state reset check of the
patched RTL, the floorplan check and the spare check with the edit list. The
spare check failed on release 1.2's top given the edit list (18 used pins on
their ties) and on the changed top without it.

Found on the way
----------------

The floorplan check's chain trace stopped at delay cells, which hold repair
puts on scan paths after placement, so on either final top it failed 12 of
16 chains. It now follows delay cells like buffers and passes on both. The
picture stage hung when its mark pattern matched no cell (``eco_*``, the
release 1.1 ECO's cell names), so a metal change marks its used spares
instead. The spare cluster places in the specification were those of an
earlier run; they are now release 1.2's.

Not run here
------------

The flat timing, stall and clock reports of the changed top and the hand-off
views come from the release run (run record "Release 1.3"). No crosstalk
analysis was run, as for earlier releases.
