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

Resets
------

The core resets (``rst_n``) of two clusters that share a link must be asserted
together, and both ends of a link run on the same core clock, because the
credit loop and the port budgets count core cycles of one clock. A lone core reset at one end of a link leaves the two credit counts
out of step, which the link cannot repair. The fabric then drops west rows
that find no free entry and sets ``STATUS.OVERFLOW``, or runs with too few
credits. The minimum reset lengths are in the specification (Resets). Both
clocks must run while either reset is asserted.

Clocks
------

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz, asynchronous to it. In scan
shift both run at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

Power and bumps
---------------

The fabric has one supply, ``VDD`` at 0.7 V nominal, and ground ``VSS``. The
top's grid carries both on M8 and M9 straps 1.6 um wide at a 7.2 um pitch,
M9 running north to south, and reaches each tile through M7 straps that cross
the tile's M6 power pins. The supply is taken from 80 bumps on a square grid
of 32.4 um, 10 columns by 8 rows centred in the die, with ``VDD`` and
``VSS`` alternating along each row and from row to row. Each bump has a pad
of 16 um and sits centred on an M9 strap of its own net, so it joins every
strap of that net under its pad. The flow writes the bumps' centres to
``bumps.tsv`` beside the final GDS (net, x and y in um from the die's lower
left corner), which is the list the package must match.

The static drop is shared as 1% of the supply inside a tile and 2% in the
top, against the specification's 3% per rail. The top's sign-off computes its
drop with these bumps as the only sources, each feeding its straps at three
points over the pad's height. The SRAM banks are counted at 5 mW each, and
each tile with the power of its own sign-off run.
