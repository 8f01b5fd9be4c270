First placement of the top
==========================

State: commit "Top flow through placement, tile views for the top", run with
``make top-place`` on the tile's placed abstract (clock latency inside the
tile ideal).

The floorplan computes the die from the tile's LEF: 352.9 x 264.1 um (1.34 to
1), a spine of 58.9 um, bank channels of 12.5 um and plain channels of 4.3,
8.6 and 4.3 um. Synthesis gave 9,379 cells with 3,845 registers, and placement
ended at 24,250 cells at 70.8% of the spine rows, about 9,800 of them repair
buffers on the long spine buses.

Global placement ended at +40.3 ps. Design repair took it to -82.3 ps (on
``scan_out[14]``), and timing repair back to +20.0 ps, TNS 0.

========================================= ==========
path                                      slack (ps)
========================================= ==========
``merge_count[0]`` to ``merge_count[31]`` +20.0
west port register to ``west_count``      +24.3
west data into the tiles                  +223.8
tile result to the east port register     +220.5
stall registers into the tiles            +528.9 to +597.9
========================================= ==========

The worst paths are the 32-bit event counters, which carry in one cycle. The
stall reaches every tile with more than half a cycle in hand, so the one-cycle
stall of the plan holds at placement. Hold at FF, clock tree and routing were
not run.
