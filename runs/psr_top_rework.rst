Top implemented again: hold cells and repeaters
===============================================

Release 1.2 places and routes the top again in release 1.0's outline, with
release 1.1's function in the RTL, to recover the buffers that release 1.1
left (5,331 hold buffers at the input ports, 4,368 repeaters). This record
covers the layouts that decided the flow. Each run was ``make top-final`` on
the working build, from the tile views of release 1.0 (unchanged), with 8
threads, followed by ``make top-buffer-classes`` on its final DEF. Runs 1 to
8 are without spare cells, 9 on are with them (run record "Spare cells in the
top"). The figures are the buffer classes of the final DEF and the flow's own
worst slack after detailed routing, with sign-off's where a partial sign-off
run (``--only slack`` and more) was made on a copy of that layout.

Runs
----

=== ============================================ ======== ========= ========= ======================
run change                                       hold,    hold,     repeaters flow setup SS / hold
                                                 inputs   elsewhere           FF (ps); sign-off
=== ============================================ ======== ========= ========= ======================
0   release 1.1's flow on the new RTL             4,261    116       4,389     not read
1   one delay cell per input port path at global  2,348    111       4,388     +25.2 / +8.1
    routes, port buffers on short wires grown
2   estimates on M4/M5, wires cut at 150 um,      1,827    176       4,205     not read
    setup repair ``-few_cells`` after placement
3   setup repair with a negative setup margin     2,136    181       4,236     +40.0 / +8.0
4   setup repair with ``-skip_buffering``         1,907    184       3,878     +33.6 / +8.0;
                                                                               +40.8 / +5.5 (FF),
                                                                               +2.0 (SS)
5   setup repair by sizing and swaps only         2,293    198       3,199     +26.7 / +8.0;
    (``-sequence``) after placement and the tree                                +34.6 / +6.6
6   padding after setup repair on global routes   2,751    134       3,197     +27.7 / +4.1
7   padding at the clock tree stage too           2,075    121       3,209     +27.2 / +4.0
8   hold margins 4 ps (from 6 and 8)              2,053    76        3,206     +26.2 / +4.1;
                                                                               +33.6 / +0.6
9   spare cells merged                            1,987    126       3,230     +29.4 / +4.1
11  port buffers on short wires as delay cells    2,048    178       3,207     +29.7 / +6.2
    first; margins 6 ps, padding 10 ps
13  padding at both corners, padding cells kept   2,165    171       3,209     +29.9 / +6.1
14  scan paths padded with one delay cell         2,149    158       3,209     +29.7 / +6.1;
                                                                               +37.6 / +5.5
15  hold margin 5 ps                              2,095    124       3,209     +29.8 / +5.1
16  hold margin 4 ps                              2,080    96        3,209     not read / +4.2
17  hold margin 5 ps                              2,132    131       3,226     +29.5 / +5.0;
                                                                               +37.1 / +4.9
18  pins at release 1.0's places, the release's   2,067    43        3,201     +29.8 / +5.1;
    flow                                                                       see below
=== ============================================ ======== ========= ========= ======================

Runs 10 and 12 changed nothing that mattered (setup repair with
``-few_cells`` on global routes lost 8 ps of setup and no buffers; padding
again after setup repair found no port path to pad until the padding looked
at both corners). Run 11's first try stopped on a Tcl error in the padding
script, and run 13's first try on a padding cell that the growth could not
change while it was kept from repair (ODB-0368).

Cause and fix
-------------

Hold. The kit's delay cells are barred by the platform, and hold repair pads
with strings of ``BUFx2`` of about 12 ps at FF. Freed for hold repair alone,
the delay cells were not taken by it (run 1's first try), so the layout now
pads port paths with them itself. The padding must come before any setup
repair, because setup repair pads every hold miss that it meets with small
buffers (run 6: 1,092 of them on global routes). A port buffer whose wires
are short can be the delay cell itself, which serves the east outputs and
181 west inputs without an added cell. Scan paths between neighbouring
flops get one delay cell each. What is left goes to hold repair.

Repeaters. Setup repair before routing sized every cell and then buffered
paths that already met: after sizing alone the worst slack after placement
was +27.9 ps with no failing end, and the buffering step then added 1,622
buffers (run 3). Neither a negative setup margin nor ``-skip_buffering``
stopped it, and ``-sequence`` with sizing and swaps did. The estimates on
M4/M5 and the cut at 150 um took about 200 more.

Hold margin. Sign-off's worst hold at FF was under the flow's by 2.5 ps
(run 4), 1.4 ps (run 5), 3.5 ps (run 8) and 0.6 ps (run 14). Run 8's margin
of 4 ps left +0.6 ps at sign-off, so the release keeps 5 ps. The hold cells
elsewhere follow the margin: 96 at 4 ps, 131 at 5 ps and 158 at 6 ps, against
a limit of 85. Most of them pad scan paths between the east port registers,
which the spare cells' changes to the tree made worse (run 8 against 9).

Pins. Run 17's full sign-off passed, but the hand-off LEF of its top was not
release 1.0's: 2,205 of the 3,260 signal pins stood elsewhere on their edges.
The floorplan placed them with ``place_pins`` in regions and orders, and
that assignment follows the synthesized netlist, which release 1.1's change
to the merge control had changed (9,347 cells to 9,383). So runs 0 to 17 all
had pins other than release 1.0's.
From run 18 the floorplan places each signal pin as ``flow/psr_top/pins.tsv``
lists it, from release 1.0's routed top (``scripts/pin_list.py``), and
``make top-check-floorplan`` fails when a placed top's pins differ from the
list (it failed on run 17's layout, 2,205 pins). With the pins back, the hold
cells elsewhere fell from 131 to 43, most of the drop on the east outputs
(81 to 20 reaching ``east_data``) and at the tiles' local inputs (24 to 9):
the east pins had been dealt to other bits than the registers beside them.
The account above of the cells elsewhere, as scan paths between the east
port registers, is run 17's reading and did not look at the pins. The
sign-off figures of run 18 are those of the release (run record "Release
1.2").

Not done or not checked
-----------------------

* Run 17's hold cells elsewhere (131) were over their limit of 85; run 18's
  (43) are within it, and ``signoff/pending`` lists none.
* Some input ports carry hold repair buffers beyond their delay cell where
  the estimate on global routes was short. On run 17 ``west_data[5]`` kept
  31 ps at FF once routed; on run 18 it has two delay cells and keeps
  16.6 ps (``make hold-need``).
* Runs 2, 3 and 16 had no sign-off run, and the other partial runs checked
  only the groups named. The whole sign-off ran on the release's layout
  (run record "Release 1.2").
