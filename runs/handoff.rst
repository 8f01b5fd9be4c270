Hand-off views of both levels
=============================

State: commit 64ec93f, ``make handoff`` on the routed layouts that passed
sign-off in the run record "Whole sign-off from a clean checkout". In that
worktree the layouts were up to date, so the target only wrote the views (19 s).
A fresh clone of the same commit with an empty build folder rebuilt both levels
from the RTL and then the views (245 s, 8 threads a layout stage). Both runs
ended with::

    handoff: 21 views checked, listed in build/handoff/MANIFEST.tsv

The two manifests agree in every size and checksum except those of the two GDS
files. These have the same size and differ only in the date fields of their
library and structure records.

Views
-----

Every row of ``build/handoff/MANIFEST.tsv`` names commit
``64ec93f46c2cd2f4770b164a1258e44bf3e3d7ad``.

=============================== =========== =============================================
file                            bytes       made by
=============================== =========== =============================================
psr_tile/psr_tile.gds           18,590,342  the tile's final stage (copy)
psr_tile/psr_tile.lef           50,853      the tile's abstract, SS session (copy)
psr_tile/psr_tile_SS.lib        827,615     the tile's abstract, SS session (copy)
psr_tile/psr_tile_FF.lib        828,562     the tile's abstract, FF session (copy)
psr_tile/psr_tile.v             1,571,580   hand-off views session
psr_tile/psr_tile.lvs.v         5,024,472   hand-off views session
psr_tile/psr_tile_SS.spef       11,832,204  hand-off views session
psr_tile/psr_tile_FF.spef       11,832,204  hand-off views session
psr_tile/psr_tile.func.sdc      1,727       hand-off constraints session
psr_tile/psr_tile.shift.sdc     1,720       hand-off constraints session
psr_top/psr_top.gds             109,558,218 the top's GDS stage, tiles merged (copy)
psr_top/psr_top.lef             528,477     ``top-abstract``, SS session
psr_top/psr_top_SS.lib          9,099,074   ``top-abstract``, SS session
psr_top/psr_top_FF.lib          8,883,050   ``top-abstract``, FF session
psr_top/psr_top.v               3,518,944   hand-off views session
psr_top/psr_top.lvs.v           38,866,254  hand-off views session
psr_top/psr_top_SS.spef         85,234,752  hand-off views session
psr_top/psr_top_FF.spef         85,234,752  hand-off views session
psr_top/psr_top.func.sdc        5,034       hand-off constraints session
psr_top/psr_top.shift.sdc       5,159       hand-off constraints session
psr_top/psr_top.bumps.tsv       1,660       the top's final stage (copy, 80 bumps)
=============================== =========== =============================================

The GDS files, the tile's LEF and the tile's SS and FF Liberty have exactly
the checksums that the two sign-off runs recorded among their inputs. The top
is built on the tile's views, so those are handed over as they are. The top's
LEF and Liberty come from the same abstract script, run on the routed top
with its extraction. Its LEF blocks M1 to M9 over the whole outline, and its
supply pins are the pieces of M9 strap under the bumps. Its Liberty has both
clock pins (``clk`` and ``hclk``).

The netlist ``.v`` leaves out fill and tap cells and has no supply ports. The
``.lvs.v`` has them, with ``VDD`` and ``VSS`` on every cell, tile and bank.
Neither level places decap cells, so none appear.

Constraints
-----------

The committed SDC sources a shared file (the tile's port budgets) and the
sign-off helper that picks the register nearest the mean clock arrival. The
hand-off copy has the shared file in place and the helper's pick on the
routed layout written out as a ``-reference_pin``, taken with SS and FF
loaded together. A first comment line names the source file and the pick,
and the copy ends with ``set_propagated_clock``. The constraints session then
reads the copy without the helper and compares worst slacks at both corners
with those of the committed file. They were equal in all four cases (setup
and hold at SS, then at FF, ps, flow's SPEF)::

    psr_tile func   18.42 9.01 312.96 4.72
    psr_tile shift  9018.42 9.01 9312.96 4.72
    psr_top  func   21.44 24.60 217.66 7.43
    psr_top  shift  418.62 24.60 530.41 7.43

Sign-off picks its reference register in a session of one corner, so its pick
can differ from the script's by a register. When a wrong pick was written into a trial
copy of the script, the comparison failed (hold at SS went from 9.01 to
4.64 ps).

Parasitics
----------

The platform's extraction rules hold a single model, and sign-off extracts
with it for every corner too. Its SS, FF and TT files of each level are
identical, and so are the project's SS and FF files. The project's extraction is byte for byte
the final stage's own SPEF. ``scripts/spef_compare.py`` set it against
sign-off's SS file of the same layout:

============================== ========== ============== ========= =============
figure                         tile, flow tile, sign-off top, flow top, sign-off
============================== ========== ============== ========= =============
nets                           13,470     13,470         40,712    40,711
total capacitance (pF)         9.272      8.332          148.135   139.242
of which coupling (pF)         0.864      1.895          32.995    41.228
coupling pairs                 43,760     146,041        707,308   611,110
resistance (kohm)              3,441.7    3,513.3        21,395.7  21,632.6
median net, flow over sign-off 1.149                     1.104
============================== ========== ============== ========= =============

The totals count each coupling once for each of its two nets.

=============================== ========= ============= ========== ==============
net                             flow (fF) sign-off (fF) flow (ohm) sign-off (ohm)
=============================== ========= ============= ========== ==============
tile ``clk``                    6.057     5.974         1015.7     1017.4
tile ``stall``                  0.595     0.651         181.7      183.3
tile ``result[0]``              0.091     0.084         83.2       85.5
tile ``_07691_`` (largest)      17.223    16.236        4951.5     5073.2
top ``clk``                     18.956    19.557        1762.0     1766.4
top ``hclk``                    15.436    17.248        1477.0     1481.9
top ``loc_data[510]`` (largest) 27.703    29.333        1483.6     1487.0
=============================== ========= ============= ========== ==============

Resistance agrees within 2%. Capacitance does not. The router's extraction
gives the tile 11% and the top 6% more in total, with a median net 10 to 15%
higher, while the longest nets come out up to 10% lower. It also grounds
much more of the coupling than sign-off does. The rules are the same file,
so the two extraction engines differ. On its own SPEF the tile's setup slack
at SS reads 18.4 ps, against 24.8 ps at sign-off, and the top's reads 21.4 ps,
against 46.4 ps. Hold at FF reads 4.7 ps against 5.4 ps for the tile, and
7.4 ps against 5.5 ps for the top. The hand-off SPEF is therefore somewhat
pessimistic for setup, and it is not the parasitics that sign-off judged. The top's SPEF has one
net more than sign-off's, which was not traced.

Tile port arcs against flat timing
----------------------------------

``make handoff-arcs`` took six port arcs of ``g_tile[7].u_tile`` at SS and at
FF. The Liberty view is the top's hand-off netlist and SPEF with the tile's
hand-off Liberty and the hand-off SDC. The flat view reads both hand-off
netlists and SPEFs (``read_spef -path`` for each tile), as the flat reports
do. Each flat path keeps the Liberty path's start (inputs) or end (outputs).
The arc time is the model's setup or hold time at the pin, or its clock to
output delay. The early clock to output path ends at the bank's write data,
where it is a hold check. Times are in ps.

================ ====================== ====== ======== ============== =========== ==========
pin              arc                    corner arc time slack, Liberty slack, flat difference
================ ====================== ====== ======== ============== =========== ==========
``acc_data[9]``  setup                  SS     -23.5    659.5          658.7       -0.8
``acc_data[9]``  hold                   SS     -94.8    162.8          163.7       +0.9
``west_data[9]`` setup                  SS     -12.7    487.8          489.9       +2.1
``west_data[9]`` hold                   SS     -118.0   262.7          260.4       -2.3
``result[9]``    clock to output, late  SS     389.5    288.6          290.0       +1.4
``result[9]``    clock to output, early SS     326.1    266.1          265.3       -0.8
``acc_data[9]``  setup                  FF     -22.3    697.4          696.9       -0.5
``acc_data[9]``  hold                   FF     -65.9    162.0          162.7       +0.7
``west_data[9]`` setup                  FF     -18.0    730.0          732.4       +2.4
``west_data[9]`` hold                   FF     -70.5    125.2          123.0       -2.2
``result[9]``    clock to output, late  FF     199.9    642.9          643.7       +0.8
``result[9]``    clock to output, early FF     171.8    107.9          107.3       -0.6
================ ====================== ====== ======== ============== =========== ==========

The Liberty stays within 2.4 ps of flat timing on every arc. A positive
difference means the Liberty is pessimistic. It is pessimistic by up to
2.4 ps on ``west_data`` setup and optimistic by up to 2.3 ps on its hold, and
by under 1 ps on ``acc_data`` setup and the early ``result`` path. The likely
causes lie in how a model works. It gives each pin a single load, where flat
timing sees the tile's own wire behind the pin as distributed RC, and it
reads its tables at the arriving slew by interpolating between index points.
The difference was not split between these causes. The derates are not
applied twice, since a second 5% on the 389.5 ps clock to output arc would
show as about 19 ps.

Reading the tile SPEF into the flat design gives 37 warnings that several
entries of one net are summed. Sign-off's tile SPEF gives the same 37, so
they come from the flat reading and not from the project's extraction.

Checks
------

The last step of ``make handoff`` (``flow/handoff/manifest.py``) checks every
view before it writes the manifest. A file must exist and be non-empty, and
nothing else may stand in the folder. The LEF must have the level's macro,
exactly the netlist's ports as signal pins, a power and a ground pin, a layer
for every pin and obstructions on M1 up to the level's top routing layer. Each
Liberty must have the level's cell and a clock pin for every clock that the
SDC creates on a port. The SPEFs must have the level's header and nets, the
SDCs their source line and no ``source``, the GDS a header record and the
level's structure, and the LVS netlist supply ports, fill and taps. Every
check was seen to fail, with ``make handoff`` exiting with status 2 and no
manifest:

=============================================== ===================================================
damage                                          message
=============================================== ===================================================
``psr_tile.v`` emptied                          ``psr_tile.v: empty``
``pin("clk")`` renamed in ``psr_tile_FF.lib``   ``psr_tile_FF.lib: no clock pin clk``
``ahb_addr[0]`` removed from ``psr_top.lef``    ``pins differ from the netlist's ports: missing ['ahb_addr[0]']``
a stray file ``psr_top/notes.txt``              ``notes.txt: not a hand-off view``
the top's ``final/bumps.tsv`` removed           ``cp: cannot stat 'build/psr_top/final/bumps.tsv'``
=============================================== ===================================================

A view removed from ``build/handoff`` is simply written again, so that case
was tested on the source file.

What was not checked
--------------------

* The LVS netlists were not run through LVS, and the GDS files were not run
  through DRC again. They are the files that sign-off checked.
* The LEF and Liberty of the top have no parent yet, so they were not placed
  or timed in one, and no tool of sign-off's kind read them. The top's model
  leaves out the crossing exceptions between ``clk`` and ``hclk``, so it may
  be tighter than the layout there.
* The hand-off SDCs and SPEFs were read only by the router's timer, not by
  another timer.
* The SS and FF SPEFs are one extraction, and differ from sign-off's as shown
  above.
* The port arcs were compared at one tile instance only, and in mode func.
* No Liberty was written for mode shift, and the tile's TT Liberty is not
  part of the hand-off.
