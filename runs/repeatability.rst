Repeatability of the layouts and of the tile's power
====================================================

The tile's power figure was recorded as 6.235 mW at commit b2deb5d and as
6.918 mW at commit 0c2323b, on a tile layout whose cells, wire length and
slacks had not moved. The cause was looked for in three places: the flow, the
workload's activity, and the inputs that lie outside the repository.

The flow
--------

Both levels were rebuilt from an empty build folder at commit 376e9aa
(``make tile-final tile-abstract``, then ``make top-final``, router at its
pinned 8 threads) and compared file by file with the build that the whole
sign-off had passed on.

=============================== ========== ===========
file                            psr_tile   psr_top
=============================== ========== ===========
synthesized netlist             equal      equal
placed, tree, routed DEF        equal      equal
final DEF, netlist, SPEF        equal      equal
LEF and Liberty of the tile     equal      (none)
bump list                       (none)     equal
GDS                             differed   not compared
=============================== ========== ===========

The only difference was the GDS, whose header carried the time of writing.
The stream script now writes no time stamps, and two streams of the same
DEF give the same file (commit 123606d). So the same committed files give
the same layout at the pinned thread count.

The workload's activity
-----------------------

The tile's power comes from the top's testbench (run ``workload``), read at
tile instance 0 between 229 ns and 3,058 ns. Between the two records the
testbench gained a new case in run ``fp`` and the top's RTL joined the tile
scan chains, which connects each tile's ``scan_in`` to a neighbour's
``scan_out``. The power check was run alone on the same tile layout with the
testbench and RTL of both commits:

========================================== ==============================
run (``signoff run signoff/psr_tile.toml`` tile power
``--only power``)
========================================== ==============================
recorded at b2deb5d                        6.235 mW
b2deb5d's testbench and RTL, today         6.913 mW
376e9aa's testbench and RTL, today         6.918 mW
========================================== ==============================

The testbench and RTL changes move the figure by 0.004 mW (0.06%), from
the scan inputs that now toggle in mode ``func``. They do not explain the
jump.

Outside the repository
----------------------

With the layout and the committed files both ruled out, what remains is
the installed sign-off command, which supplies the power analysis and the
activity count. Its files on this machine are dated after the first record
was made, and the record at b2deb5d does not name the version it ran with,
so the earlier figure cannot be rebuilt and the exact change inside the
command was not traced. From now on each run record of a whole sign-off
names the command's version (1.6d here). The figure of 6.918 mW repeats: it
was recorded at 0c2323b, the clean-checkout run at dac85c3 met it within
the record check's 2%, and both runs above give it again within 0.06%.
