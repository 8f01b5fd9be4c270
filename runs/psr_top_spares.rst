Spare cells in the top
======================

The top's placement now places 14 clusters of spare cells after the scan
stitch (specification, Spare cells). This record compares the top built with
them against the same flow without them, both from the tile views in
``build/psr_tile`` and with the other stages unchanged. Both runs were made
with ``make top-final``, the first on commit 5ac9324 and the second on the
flow of commit 780f0a0.

The placement report lists the clusters where the query put them::

    cluster        x (um)   y (um)  cells width (um)
    merge_west      163.9    132.6      9       5.02
    local_0          18.4    113.6      9       5.02
    east_port       344.5    131.9      9       5.02
    spares: 14 clusters of 9 cells, 126 in all, and 28 ties

Every spare reached the final DEF (``make top-check-spares``: 14 clusters,
126 cells and 28 ties, none lost since placement), and each spare flop is
clocked from a leaf of the tree, for example ``spare_local_0_flop`` from
``clknet_leaf_4_clk_tap_0`` and ``spare_merge_west_flop`` from
``clknet_leaf_8_clk_tap_3``. The clock report counts them with the top's
registers (3,747 against 3,733).

================================== ============== ==============
figure (final top)                 without spares with spares
================================== ============== ==============
spare cells and ties               0              126 and 28
cells in the flow's report         23,929         25,048
hold buffers (``hold*``)           4,377          5,330
cell area, with macros (um2)       64,953.6       65,053.5
sign-off ``placed_cells``          22,002         23,121
setup at SS, flow (ps)             +45.5          +58.9
hold at FF, flow (ps)              +8.1           +8.0
insertion at SS, skew (ps)         479.3, 28.4    486.6, 34.2
insertion at FF, skew (ps)         278.9, 21.9    283.2, 25.8
timed endpoints (sign-off)         27,947         27,947
================================== ============== ==============

The spares themselves take 19 um2. The cost is elsewhere: the routed hold
repairs added about 950 more hold buffers, most of them at the west port
inputs, whose worst hold before repair at global routing went from -52.1 to
-63.2 ps at FF. The trees below the taps of tile columns 0, 1 and 7 came out
8 to 14 ps longer at their latest sink (tap 0 from 246.3 to 258.3 ps), and
the gated west port registers sit there. Two variants were tried to find the
cause. With each spare flop on the clock net of its nearest register instead
of ``clk`` the final top had 24,967 cells, and with the spares created just
before legalization instead of after the stitch it had 25,107. So the
increase does not come from how the flops are clocked or where in the stage
the spares enter. It follows from the small changes that the 154 cells make
to legalization and to the trees, to which the port hold repair is sensitive.
The first form was kept, which has the best setup (+58.9 ps against +57.6 and
+30.8 ps).

Checks on the top with spares, all passing:

* ``signoff run signoff/psr_top.toml --only
  equiv,constrained,structure,placement,electrical``: all five PASS (equiv
  6 of 6, constrained 19 of 19, structure 7 of 7, placement 4 of 4,
  electrical 13 of 13), the same as without the spares.
* ``signoff run signoff/psr_top.toml --only slack,lvs,power``: all three
  PASS. Setup +56.9 ps at SS (``loc_tag[5]`` to ``p0_order``), hold +7.2 ps
  at FF (``p0_data[56]`` to the SI of ``west_data_q[13]``), power 188.75 mW,
  and LVS 7 of 7, which traces metal and vias only. These were not run on
  the top without spares, so they have no figure to compare with here.
* ``make scan-shift``: SCAN SHIFT PASS for the tile and for the top's 16
  chains (48,418 flops), with the note ``14 spare flops off the chains``.
* ``make top-check-floorplan``: passed, ``14 of 14 spare flops off them``.
* ``make spare-test``: each check that knows the spares failed on its
  spoiled copy (a spare flop spliced into chain 6, a spare flop on the scan
  enable, a spare removed).
* ``make handoff``: 22 views checked, ``psr_top.spares.tsv`` among them.

A first sign-off try failed in structure and equiv, because each tie's net
had the tie's own name, which the netlist reader refuses
(``Cannot add cell \spare_counters_tiehi because a signal with the same name
was already created``). The nets are now named ``spare_<cluster>_low`` and
``_high``.

Not run: the sign-off's DRC and its other checks (clocks, routing, grid,
ir, crossings among them), and a whole ``make signoff``, so the tile, the
flat reports and the release 1.1 ECO (which starts from this routed top and
now carries its spares) were not rebuilt or checked with the spares in.
