Release 1.1 ECO on the routed top
=================================

This records the functional ECO of release 1.1 (``ORDER_COUNT`` counts rows)
as built in the working build after commit e65099b, with ``make eco-final``
and a whole sign-off run of ``signoff/psr_top_order_rows.toml`` with
``--record`` (sign-off command 1.6d). It is not the clean-checkout release
run, which has not been made (see the README, Status).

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
nets rerouted (sign-off frozen figure)    429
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

============================ =========== ===========
sign-off figure              release 1.0 release 1.1
============================ =========== ===========
setup at SS, func (ps)       +32.7       +32.7
hold at FF, func and shift   +6.5        +6.5
setup at SS, shift (ps)      +407.1      +407.3
power (mW)                   299.14      299.15
[frozen], goals              (none)      pass, pass
verdict                      PASS        PASS
============================ =========== ===========

Also run on the changed top in the working build: ``make eco-scan-shift``
(16 chains, 48,418 flops, pass), ``make eco-xcheck`` (pass),
``make eco-check-floorplan`` (pass), ``make eco-handoff-views`` (11 views;
LEF and bump list equal release 1.0's). ``make eco-reports`` (flat timing,
stall and clock reports) was not run, so the stall report's worst rows
before and after are not given. The bench's ``test=order`` failed on release
1.0's RTL with 18 errors (``eco/order_rows_on_1_0.txt``).
