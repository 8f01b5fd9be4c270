Release 1.1 ECO on the routed top
=================================

This records the functional ECO of release 1.1 (``ORDER_COUNT`` counts rows)
as built in the working build after commit e65099b, with ``make eco-final``
and a whole sign-off run of ``signoff/psr_top_order_rows.toml`` with
``--record`` (sign-off command 1.6d). The clean-checkout release run at
b328e4c built the same final layout (same DEF and GDS checksums) and gave
the same sign-off figures (run record: Release 1.1).

The patch (``eco/order_rows.patch``, 414 lines) changes one RTL file by one
stage bit (``u_merge_ctrl.p1_order``) and one term of the west order event,
and the model, case generator and testbench. Synthesis of the patched copy
with the release's settings gave 9,383 cells. The changed registers are
``u_merge_ctrl.p1_order`` (new) and ``u_merge_ctrl.order_west_event``. Their
cones in the new netlist hold 123 gates with 171 register leaves. The release
has no spare cells, so this is an all-layer ECO: the new cells take free
sites and every layer may be rerouted.

========================================= ==================================
item                                      figure
========================================= ==================================
cells added (edits, hold pad)             124 + 1
cells removed (old cone, dead)            104
cells resized, moved                      0, 0
nets rerouted (sign-off frozen figure)    430
new flop clock                            leaf ``clknet_leaf_6_clk_tap_4``
                                          of ``p0_valid``, 0.7 um away
new flop scan                             chain 6, ahead of ``p0_valid``;
                                          3,125 to 3,126 flops
========================================= ==================================

The first route left the scan path ``u_merge_ctrl.stage_row[1][4]`` to
``u_merge_ctrl.store_tag[4][3]/SI`` at +6.0 ps of hold at FF at sign-off,
below the release's +6.5 ps, because a cone leaf's net was rerouted. The
stage's own hold repair on wire estimates padded 3,206 ends, so an edit run
now pads only the ends that its extracted timing puts below the routed
database's worst (one buffer here).

================================= =========== ===========
sign-off figure                   release 1.0 release 1.1
================================= =========== ===========
setup at SS, func (ps)            +32.68      +32.65
setup at SS, shift (ps)           +375.38     +375.38
hold at FF, func and shift (ps)   +6.503      +6.503
power (mW)                        299.14      299.15
[frozen], goals                   (none)      pass, pass
verdict                           PASS        PASS
================================= =========== ===========

Also run on the changed top in the working build: ``make eco-scan-shift``
(16 chains, 48,418 flops, pass), ``make eco-xcheck`` (pass),
``make eco-check-floorplan`` (pass), ``make eco-handoff-views`` (11 views;
LEF and bump list equal release 1.0's), and ``make eco-reports`` (flat
timing, stall and clock reports, targets: pass). Flat timing of the changed
top gave +24.5 ps of setup at SS and +6.5 ps of hold at FF, as for release
1.0. The stall report's worst rows are the same before and after: setup
+328.8 ps at SS (``g_tile[14]``, ``stall_tile_q[7]`` to
``u_gate_m1.u_icg/ENA``) and hold +145.8 ps at FF (``g_tile[5]``,
``stall_tile_q[2]`` to ``u_gate_control.u_icg/ENA``). Four rows moved by at
most 0.8 ps (``runs/stall_report_order_rows.rst``, generated in the release
run). The bench's ``test=order`` failed on release 1.0's RTL with 18 errors
(``eco/order_rows_on_1_0.txt``).
