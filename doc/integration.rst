Geneseo-PSR integration notes
=============================

Each compute cluster has one fabric. The fabrics of neighboring clusters are
joined east to west: the east port of one cluster drives the west port of the
next, and the next returns credits on its ``west_credit`` into the first one's
``east_credit``. The ports and registers are given in Geneseo-PSR interface.

Chains
------

Clusters sit in a line, and software splits the line into chains of any
length. Within a chain every cluster merges its own K slices and then the
finished row of its west neighbor, so the last cluster of the chain sends the
chain's total. Program ``CHAIN`` as follows:

============================== ======= ====== ==================================
position                       FIRST   LAST   west port and east port
============================== ======= ====== ==================================
alone (a chain of one)         1       1      west unused, east to a result sink
first of a longer chain        1       0      west unused, east to the next
middle                         0       0      both to neighbors
last                           0       1      west from the previous, east to a
                                              result sink
============================== ======= ====== ==================================

The result sink at the east port of a chain's last cluster must take a row
in every cycle in which ``east_valid`` is 1 and return one credit pulse for
each row, as a receiver would. It may return them at any later time. A
cluster that is first in its chain may still have a west neighbor (the last
cluster of the chain to its west). That neighbor's east port must then feed a
result sink rather than this cluster. If rows arrive anyway, they are
discarded with their credits returned and ``STATUS.WEST_UNEXPECTED`` is set.

Software writes ``CHAIN`` and ``SLICES`` with ``CTRL.ENABLE`` at 0, then sets
``CTRL.ENABLE``. Clusters may be enabled in any order: a cluster that is not
enabled yet parks the west rows that reach it, within its credits.

A job that is stopped before its end, by a disable or a lone ``hresetn``,
leaves west rows parked, and a capture keeps them, so the next job would
merge them as its own rows without an error (specification, Configuration
and enable). Reset the cores of every cluster of the chain together before
the next job.

Resets
------

The core resets (``rst_n``) of two clusters that share a link must be asserted
together, and both ends of a link run on the same core clock, because the
credit loop and the port budgets count core cycles of one clock. A lone core reset at one end of a link leaves the two credit counts
out of step, which the link cannot repair. The fabric then drops west rows
that find no free entry and sets ``STATUS.OVERFLOW``, or runs with too few
credits. The minimum reset lengths are in the specification (Resets): ``rst_n``
at least 16 cycles of ``clk`` and 8 of ``hclk``, ``hresetn`` at least 4 of
``hclk``. Both clocks must run while either reset is asserted. Outside the
resets either clock may stop, and reads of ``STATUS`` and the counters wait
for as long as ``clk`` is stopped.

Clocks
------

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz, asynchronous to it. In scan
shift both run at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

Both clocks enter on the north edge near its middle, ``clk`` at x = 176.5 um
and ``hclk`` at x = 177.7 um, on M7 (see Pins below). From its pin, ``clk``
runs down the middle plain channel to the spine and spreads along it
(specification, Clock tree). Measured on the final layouts, the clock reaches
the flops of every instance as follows:

====== ====== ============ ============ ==========
clock  corner mean (ps)    latest (ps)  skew (ps)
====== ====== ============ ============ ==========
clk    SS     428.7        445.1        29.8
clk    FF     254.0        263.4        21.6
hclk   SS     123.7        124.6        1.7
hclk   FF     68.2         69.1         1.7
====== ====== ============ ============ ==========

These figures, and each instance's own, are in the generated report "Clock
insertion and skew" of release 1.2 (run record "Release 1.2"). The port
budgets count from the mean arrival at the top's own registers, 431.9 ps at
SS and 252.3 ps at FF in the same report. The systolic array and the
neighbouring clusters balance their trees to that arrival, which is why
every flop's insertion must stay within the cap of 595 ps.

We clock the SRAM banks ahead of the flops on purpose. At FF the banks lead
the flops' mean arrival by 36 to 47 ps, and at SS by 41 to 74 ps, depending on
their place along the spine. Each bank's figures are in the same report.

The reset path to loc_ready
---------------------------

``loc_ready`` is its register ANDed with the ``rst_n`` pin, so it falls as soon
as the core reset asserts (specification, Flow control and the stall). This
is the only path from an input to an output of the fabric, so it is the one
combinational arc that a timing model of ``psr_top`` must carry. After the
release ``loc_ready`` stays low until the fourth ``clk`` edge, so only the
asserting edge of ``rst_n`` passes through the arc.

Our constraints bound every path from ``rst_n`` to 1,000 ps with
``set_max_delay -ignore_clock_latency`` and take away its hold check. With the
output budget of 350 ps on ``loc_ready``, the arc must fit in 650 ps. On the
final layouts of release 1.2 it takes 276.0 ps at SS from the ``rst_n`` pin to
the ``loc_ready`` pin, leaving +374.0 ps (flat timing of mode func at SS,
``make reports REPORT_LAYOUT=final``, run record "Release 1.2"), against
274.7 ps in release 1.1.

At the cluster, the path runs from the source of ``rst_n`` through the arc to
the registers of the systolic array that sample ``loc_ready``. If ``rst_n``
comes from a register in ``clk``, time it as an ordinary ``clk`` path with the
arc's delay inside the fabric. If ``rst_n`` can assert at any time,
``loc_ready`` can fall at any time too, close to an edge of the array's
registers, so the array should be reset by the same assertion. Either way the
rows in flight when ``rst_n`` asserts are dropped. This includes a row taken
at the first edge after the assertion, because the fabric takes a row on its
registered ready, not on the pin.

Port timing
-----------

Every port budget counts from the mean clock arrival at the top's own
registers, and every minimum delay is 0 ps against that same arrival. The
specification derives the maximum delays (Timing budgets).

=================================== ===== ============================ =========
ports                               clock max delay, in and out        min delay
=================================== ===== ============================ =========
local port (``loc_*``)              clk   350 ps                       0 ps
west and east links                 clk   550 ps                       0 ps
AHB-Lite (``ahb_*``, ``hresetn``)   hclk  800 ps                       0 ps
scan chains 0 to 14                 clk   500 ps in func, 2,000 ps in  0 ps
                                          shift
scan chain 15                       hclk  as chains 0 to 14            0 ps
``rst_n``                           none  1,000 ps to any endpoint     no check
=================================== ===== ============================ =========

``ahb_trans[0]`` is read by nothing and keeps its budget against the clock edge
itself. The functional ports keep their budgets in mode shift, where the
tester holds them.

A minimum delay of 0 ps means that an input may change right after the mean
clock arrival, and that an output may change right after it too. Each side's
sign-off covers its own hold against such a change. Across a link, hold is
then met when the wire delay between the two clusters is at least the amount
by which the receiver's mean arrival lags the sender's, so clusters balanced
to the same insertion need no added delay. For setup, we keep each cluster to
450 ps of the 1 ns cycle on a link, so at least 100 ps remains for the wire
between them and the difference of their mean arrivals. The registers on port
paths spread 22.8 ps about the mean arrival at SS (run record: First routed
top and its sign-off).

Pins
----

The tables below give each port's side, layer and span along the edge. The
tile's table is in its own frame. In the top the lower row is placed R0 and
the upper row MX, so the datapath pins face the spine in both rows
(specification, Floorplan).

.. include:: pins.inc

The west and east pins of the top cover the same band of the spine
(y = 102.6 to 161.4 um) but do not line up bit for bit. Of the 1,024 data
bits, 517 sit on another layer at the two edges, and the heights differ by up
to 27.7 um. Clusters placed side by side therefore need wiring between the
east pins of one and the west pins of the next.

Power and bumps
---------------

The fabric has one supply, ``VDD`` at 0.7 V nominal, and ground ``VSS``. The
top's grid carries both on M8 and M9 straps 1.6 um wide at a 7.2 um pitch, M9
running north to south, and reaches each tile through M7 straps that cross the
tile's M6 power pins. The supply is taken from 80 bumps on a square grid of
32.4 um, 10 columns by 8 rows centred in the die, with ``VDD`` and ``VSS``
alternating along each row and from row to row. Each bump has a pad of 16 um,
and we centre it on an M9 strap of its own net, so it joins every strap of
that net under its pad. The flow writes the bumps' centres to ``bumps.tsv``
beside the final GDS (net, x and y in um from the die's lower left corner),
which is the list the package must match.

We share the static drop as 1% of the supply inside a tile and 2% in the top,
against the specification's 3% per rail. The top's sign-off computes its drop
with these bumps as the only sources, each feeding its straps at three points
over the pad's height. Each SRAM bank is counted with 5 mW added to the power
of its own view, and each tile with the power of its own sign-off run.

The top's sign-off computes the power of the workload run of the testbench
(from 229 ns to 3,058 ns of the run) in mode ``func`` at the typical corner,
with ``clk`` at 1.0 GHz and ``hclk`` at 500 MHz:

====================================================== ==========
part                                                   power
====================================================== ==========
16 tiles, 6.92 mW each from the tile's own sign-off    110.7 mW
16 banks, from their typical view and the activity     88.6 mW
16 banks, 5 mW each added by the sign-off settings     80.0 mW
the top's own cells (clock tree 2.9 mW)                17.9 mW
total                                                  297.2 mW
====================================================== ==========

The figures are those of the release 1.2 run (run record "Release 1.2"; the
tile's unchanged since release 1.0). Note that the 5 mW a bank of the
specification is added to what the bank's view already gives, so each bank
counts about 10.5 mW in all. The top's static drop is computed at this
power.

The top's own cells take 2.0 mW less than in releases 1.0 and 1.1 (19.9 mW),
almost all of it in the buffers that release 1.2 recovered. ``make
power-classes`` splits the sign-off power run's cells by the buffer classes
of the specification (Buffers added by the layout):

=================== ============= ============= =============== =============== =========
class               cells, 1.0    cells, 1.2    power 1.0 (mW)  power 1.2 (mW)  change
=================== ============= ============= =============== =============== =========
hold, input ports   5,331         2,067         1.16            0.29            -0.87
hold, elsewhere     85            43            0.02            0.00            -0.02
repeaters           4,368         3,201         7.85            6.61            -1.24
port buffers        3,255         3,255         1.49            1.65            +0.16
clock tree          309           318           2.83            2.85            +0.02
spare cells         0             154           0.00            0.02            +0.02
logic and registers 9,648         9,402         6.56            6.52            -0.04
all                 22,996        18,440        19.90           17.94           -1.96
=================== ============= ============= =============== =============== =========

The clock tree has nine more buffers, for the 14 spare flops among others.

Scan
----

The top has sixteen scan chains, with ``scan_in[15:0]`` and
``scan_out[15:0]`` on the north edge beside ``scan_en`` and ``test_mode``.
Chains 0 to 14 shift on ``clk`` and chain 15 on ``hclk``. In shift both
clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and
``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``hresetn``
reach the registers directly. The order of the chains through the tiles is
in the specification (Scan and clock gating), and so is the order of the
top's own flops on a chain, which in the 1,000 MHz grade goes clock leaf by
clock leaf.

======================================= ===== ====== =========== ========= ========
chains                                  clock flops  tile chains top flops output
======================================= ===== ====== =========== ========= ========
0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13      clk   3,126  4           340       true
3, 11                                   clk   3,482  5           0         true
7, 14                                   clk   3,483  5           0         inverted
15                                      hclk  151    0           151       inverted
======================================= ===== ====== =========== ========= ========

The column "output" says whether a pattern leaves the chain as it went in or
inverted. The four flops of the two reset synchronizers and the 14 spare
flops (see Spare cells) are on no chain. A
load of the longest chain takes 3,483 shifts, 34.8 us at 100 MHz. The
figures come from the scan shift simulation through every chain (``make
scan-shift`` on the final netlists of the 1,000 MHz grade of release 1.7,
run record "Release 1.7"), which passed.

Hand-off views
--------------

``make handoff`` builds both levels to their final layouts and writes the
views of ``psr_tile`` and ``psr_top`` under ``build/handoff``, with
``MANIFEST.tsv`` listing every file and its checksum. For each level
(``LEVEL`` below) it writes:

====================== =======================================================
file                   contents
====================== =======================================================
``LEVEL.gds``          layout, the top's merged with its tiles and banks
``LEVEL.lef``          abstract: outline, pins and obstructions
``LEVEL.v``            final netlist
``LEVEL.lvs.v``        final netlist with power pins and physical cells
``LEVEL_SS.spef``      extracted parasitics at SS
``LEVEL_FF.spef``      extracted parasitics at FF
``LEVEL_SS.lib``       interface timing at SS, with the clock pin
``LEVEL_FF.lib``       interface timing at FF, with the clock pin
``LEVEL.func.sdc``     constraints of mode ``func``
``LEVEL.shift.sdc``    constraints of mode ``shift``
``psr_top.bumps.tsv``  bump centres of the top (see Power and bumps)
``psr_top.spares.tsv`` spare cells of the top (see Spare cells)
====================== =======================================================

``MANIFEST.tsv`` gives each file's size, SHA-256 and the commit it was
built from, marked ``-dirty`` when the checkout had uncommitted changes. The
tile's LEF and Liberty are exactly the views that the top was built and
signed off with. Both LEFs block every metal layer they use over the whole
outline (M1 to M6 for the tile, M1 to M9 for the top), and the top's
``VDD`` and ``VSS`` pins are the M9 strap pieces under the bumps of
``psr_top.bumps.tsv``. Use ``LEVEL.v`` for timing and simulation and
``LEVEL.lvs.v``, with supply pins, fill and taps, for LVS.

The kit has no layout of the SRAM macro (``fakeregfile_128x64``), so the
real macro's layout must be supplied for the bank cells of ``psr_top.gds``.
ASAP7 has one set of RC rules, so the two SPEF files carry the same wire
parasitics, and the corners differ in their cells alone. They come from the
flow's extraction, which gives 6% (top) to 11% (tile) more capacitance than
the extraction that sign-off timed, so timing with them is somewhat
pessimistic for setup (run record: Hand-off views).

The Liberty views were written without the ports' driving cells. The top's
view cannot carry the crossing exceptions between ``clk`` and ``hclk``, so it
times those paths as ordinary ones and may be tighter there. Inside the top
the tile's Liberty agrees with flat timing within 2.4 ps on the arcs
compared, and is up to 2.3 ps optimistic for hold at ``west_data``, so keep
about 3 ps of hold margin there when timing with the view. The SDC files
stand alone. Their ``-reference_pin`` names one register of the routed
clock tree, and their first comment lines name the source file and that
register.

Spare cells
-----------

The top holds 14 clusters of spare cells for changes in metal alone, each
with a scan flop, an inverter, a buffer, a NAND2, a NOR2, an XOR2, an AO22
(the kit has no MUX2), an AOI22 and an OAI22, and its own tie-low and
tie-high cells. The specification gives their number, mix and places (Spare
cells). ``psr_top.spares.tsv`` lists every one of the 154 cells with its
cell and the lower left corner of its place in um from the die's lower left
corner, with its orientation, for example::

    spare_local_0_nand2	NAND2x1_ASAP7_75t_R	18.036	113.670	FS

Every input of a spare is on its cluster's tie-low or tie-high net
(``spare_<cluster>_low`` or ``_high``), and every output is open. To use a
spare, take its inputs off the tie net and onto the signals, and join its
output, in metal. Each spare flop is clocked from a leaf of the ``clk`` tree
near it and sits on no scan chain, with D, SI and SE tied low. A flop taken
into use stays off the chains unless the change also stitches it into one,
and then the chain lengths in the Scan table change. ``make handoff`` checks
that every spare of the placed top is still in the final layout before it
writes the list.

Release 1.7
-----------

Release 1.7 lays out the 1,000 MHz top again, with release 1.6's sources,
floorplan, pins, bumps and constraints, so that its hold cells outside the
input ports are within their limit of 85 again (specification, Buffers added
by the layout). Nothing changes at the ports: function, timing budgets,
register map and ``PARAMS`` are release 1.6's. The top's GDS, netlists, SPEF
and Liberty views are new; its LEF and bump list stay byte for byte release
1.2's, which ``make handoff`` checks.

Each of the top's scan chains keeps its flops, its length and its output's
polarity, but the top's own flops on chains 0 to 2, 4 to 6, 8 to 10, 12, 13
and 15 stand in another order, one clock leaf after another (specification,
Scan and clock gating). Test patterns of the 1,000 MHz top must therefore be
generated again from its release 1.7 netlist; the tiles' chains are
unchanged.

The tiles of both speed grades and the 1,150 MHz and wide tops are release
1.6's, byte for byte (run record "Release 1.7").

Release 1.6
-----------

Release 1.6 mends the configuration capture in every build. The core now
captures a copy of ``CHAIN.FIRST`` and ``SLICES`` that stands still while it
can still see the enable, also through a lone ``hresetn`` (specification,
Configuration and enable); the fault that it mends and its runs are in the
run record "Release 1.6". At the ports one thing changes: a write that sets ``CTRL.ENABLE``
soon after a disable, or in the first cycles after ``hresetn``, gets up to
six or eight wait states (interface, AHB-Lite port). The register map,
``PARAMS`` (0x03061610) and every result of a configuration that software
asks for are those of release 1.5.

The tops of all three builds are laid out again from the changed RTL, with
release 1.5's floorplans, pins, bumps and constraints, so their GDS,
netlists, SPEF and Liberty views are new. The speed grades' top LEF and bump
list stay byte for byte release 1.2's, which ``make handoff`` checks, and the
derivative's pins are held to its pin lists by the floorplan checks. The
tiles are not laid out again: the speed grades' tile layouts and tile views
are byte for byte release 1.4's (``make release-kept``), and the
derivative's tile is built from release 1.5's sources and flow.

Release 1.5
-----------

Release 1.5 adds the wide derivative (``psr_tile_wide``, ``psr_top_wide``)
for clusters that are wider and shorter than this chip's. It is the
1,000 MHz grade, in function, register map (``PARAMS`` reads 0x03061610),
clock, budgets and SDC, laid out on a top of 435.888 x 216.540 um, 2.01 to 1
and longer east to west, with every interface on the same edge as before:
the local port on the south, the west link on the west, the east link on the
east, and AHB-Lite, clocks, resets and scan on the north (specification,
Wide derivative). Release 1.5 left the 1,000 MHz and 1,150 MHz grades as
release 1.4 built them, layouts and hand-off views byte for byte.

The derivative is placed in R0, MX, MY or R180 only. Its views are in
``build/handoff_wide`` with a manifest, as ``make handoff`` writes them: GDS,
LEF, Liberty at SS and FF, netlists, LVS netlist, SPEF at SS and FF, the SDC
of both modes (the 1,000 MHz grade's constraints), the bump list, the
spare-cell list and the pin lists of both levels (``psr_tile.pins.tsv``,
``psr_top.pins.tsv``, each pin's layer and rectangle in database units of
1,000 per um). Its top LEF and pins are its own, since the outline is new.
The bump list has 78 bumps, 13 x 6 on the 32.4 um grid centred on the die,
VDD and VSS alternating.

Fabrics of the next chip stand side by side, each east port joined to the
next fabric's west port with straight wires. Each of ``east_data[i]``,
``east_tag[i]``, ``east_valid`` and ``east_credit`` stands at exactly the y
and on the layer of ``west_data[i]``, ``west_tag[i]``, ``west_valid`` and
``west_credit``, on the other edge, so two neighbours placed at the same y
meet pin for pin on M4 and M6. The table gives each group of pairs:

.. include:: link_pins_wide.inc

Between two neighbours in the same orientation the link wires cross the gap
between their dies and nothing else. A fabric placed MX would reverse the
order of the groups in y and so needs a neighbour in MX as well.


Release 1.4
-----------

Release 1.4 comes in two speed grades built from one set of sources, which
carry release 1.3's function. The 1,000 MHz grade (``psr_tile``,
``psr_top``) is for clusters whose core clock runs at 1.0 GHz, and the
1,150 MHz grade (``psr_tile_1150``, ``psr_top_1150``) for clusters built for
9.2 Gb/s HBM3E parts, whose core clock runs at one-eighth of the pin rate.
The grade is a drop-in for the 1,000 MHz part. Its pins, outline, bump list,
clock insertion cap, merge latency and register map are the 1,000 MHz
grade's, so neither the cluster floorplan nor software changes. Both grades
read ``PARAMS`` as 0x03061610 and behave alike at the ports.

For either grade the integrating team takes the views that ``make handoff``
writes into the grade's own folder (``build/handoff`` for 1,000 MHz,
``build/handoff_1150`` for 1,150 MHz), each with its manifest: GDS, LEF,
Liberty at SS and FF, netlists, LVS netlist, SPEF at SS and FF, the SDC of
both modes, the bump list and the spare-cell list. The top's LEF and bump
list of both grades are byte for byte release 1.2's, which are release
1.0's, and ``make handoff`` checks them against those checksums. The
grade's top has SLVT cells, whose implant layers (SLVTN, SLVTP) its LEF
leaves out of the obstructions. Every routing layer is obstructed over the
whole die in both grades, so nothing can be placed or routed there either
way, and the implants are in the grade's GDS, which a chip-level DRC reads. The top is
laid out anew in both grades, so the GDS, netlists, SPEF and Liberty are
new, and the SDC's port budgets name another reference register. The
1,000 MHz tile's views keep release 1.0's checksums.

The grade's SDC sets the core clock at 869 ps and ``hclk`` at 1.738 ns,
twice the core period, with the port budgets of the 1,000 MHz grade in
picoseconds (specification, Speed grades). An AHB-Lite master may run
``hclk`` at any period down to 1.738 ns, since the clocks are asynchronous.
Below half the core frequency the minimum length of ``rst_n`` is set by its
8 ``hclk`` cycles (specification, Resets).
In ``func`` the setup paths from ``scan_in`` are false in the grade's SDC,
because ``scan_en`` is low there, and their hold checks stay.

The grade's top runs the SRAM banks at 5.75 mW each. Its own cells and
the tiles use SLVT on the paths that needed it, which raises leakage. The
workload power at TT is in the Release 1.4 record.

The top's RTL changed in both grades so that no core input drives a gate
enable or logic ahead of its first register. At the ports nothing changes in
function or latency. The west port register now loads every cycle, whether
``west_valid`` is set or not, so the values on ``west_data`` and
``west_tag`` while ``west_valid`` is low are taken and ignored.

Release 1.3
-----------

Release 1.3 adds two register fields, ``STATUS[7]`` ``WEST_ORDER`` and
``PARAMS[31:24]`` ``REVISION`` (interface document, Registers), as a change
in metal on release 1.2's top. ``PARAMS`` reads 0x03061610. Every cell of
release 1.2 stays where it is and at its size, fill included, and eight spare
cells in the merge_east, counters and regs clusters take the new logic
(specification, Release 1.3: a change in metal).

The masks to be made again are the seven of M1, V1, M2, V2, M3, V3 and M4.
Every base layer and M5 to M9 with V4 to V9 stay as release 1.2 drew them.
A comparison of the two GDS files layer by layer finds differences on those
seven layers alone (``make eco-gds-layers``).

Nothing changes at the pins. The top's LEF and bump list are byte for byte
release 1.2's (and so release 1.0's), the tile's views are unchanged, and the
scan chains keep their lengths, because the new flop stays off them. The
SDC of both modes is byte for byte release 1.2's as well. The integrating
team must take the top's new GDS, netlist, LVS netlist, SPEF and Liberty,
which ``make handoff`` writes under ``build/handoff_west_order``. The spare list there has a last column that
marks each spare ``used`` or ``free``. The eight used cells are the
merge_east flop and OAI22, the counters NAND2, NOR2 and AO22, and the regs
AO22, AOI22 and inverter. The other 118 spare cells and all 28 ties remain
for later changes.

Release 1.2
-----------

Release 1.2 is a new layout of the top with release 1.1's function. Nothing
changes at the pins: the top's LEF and bump list are byte for byte those of
release 1.0, the constraints and the tile's views are unchanged, and the
registers read as in release 1.1. The integrating team must take the top's
new GDS, netlist, LVS netlist, SPEF and Liberty, the SDC of both modes, and
the new spare-cell list ``psr_top.spares.tsv``, which ``make handoff`` writes
under ``build/handoff``. The hand-off SDC differs from release 1.0's only in
the register whose clock pin the port budgets count from, which the new
layout's tree picks (Clocks). The top has about 4,600 fewer cells (18,440 placed), most
of them hold and repeater buffers, and its own cells take 17.9 mW. The scan
chains keep their lengths, and the spare flops are on none of them.

Release 1.1
-----------

Release 1.1 changes one register's behaviour: ``ORDER_COUNT`` counts rows
with an order error once each, where release 1.0 counted a row with both tags
wrong twice (specification, Errors and counters). Nothing changes at the
pins. The top's LEF and bump list are byte for byte those of release 1.0, and
the tile's views are unchanged. The integrating team must take the top's new
GDS, netlist, LVS netlist, SPEF, Liberty and SDC, which ``make handoff``
writes under ``build/handoff_order_rows``. Scan chain 6 is one flop longer
(3,126) and its output is no longer inverted. Since release 1.2 the change is in the
RTL, and the top is laid out anew with it.

``PARAMS`` reads the same in releases 1.0 to 1.2, so software cannot tell
them apart from the registers. A system that must know which count it reads
has to carry the release with the part, outside the fabric. From release
1.3 ``PARAMS[31:24]`` reads ``REVISION``, the revision of the register map
and function, which is 3 in release 1.3 and in both grades of release 1.4.

Estimates
---------

The kit's view of the SRAM macro is typical only, and sign-off derates it by
10% at SS and FF (specification, Memories). Every figure that rests on it is
an estimate: the slack of every path into or out of a bank, the banks' share
of the power and the static drop that follows from it.

What was not checked
--------------------

Both levels pass their sign-off, but some of its checks are partial with
this kit. The figures are from the sign-off runs of release 1.2 (run record
"Release 1.2").

* DRC ran on a sample of windows, 36 of the tile's 44 and 195 of the top's
  972. Markers of rules that stock blocks also break were not judged:
  12,741 markers of 11 rules in the tile and 176,870 of 17 rules in the top.
* The kit has no layout of the SRAM macro, so DRC and LVS of the top took
  the banks as their LEF pins.
* LVS traced the GDS's metal and vias to the cells' pins. No devices were
  extracted, because the kit has no LVS deck.
* The kit has no antenna rules, so the antenna check had nothing to judge.
* The static drop was computed, but current density was not judged.
* Only modes ``func`` and ``shift`` are timed. Capture, with ``test_mode`` at
  1 and ``scan_en`` at 0, is not a mode of its own.
* Power is computed at the typical corner only.
* The flat timing across the tiles covers setup at SS and hold at FF. Each
  level's own sign-off covers both at both corners, with the tiles as their
  Liberty views at the top.
