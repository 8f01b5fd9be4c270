First placement of the tile
===========================

State: commit "Tile flow through placement and its floorplan check", run with
``make tile-place`` (synthesis, floorplan, placement at SS, 8 threads).

Synthesis gave 10,950 cells with 2,786 registers and 1,710.5 um2, all LVT and
RVT. That is less than half of the planned 25,000 cells. Since a bypass entry
costs only about 100 cells, even the largest allowed ``BYPASS_DEPTH`` of 16 is
far from the plan, so the depth was set to 16 and the planned size corrected
to the measured count (specification, Sizes).

The floorplan sizes the tile from the scan netlist's area at 60%: 35.424 x
101.520 um, core 3,449.5 um2. After global placement, scan swap, stitching and
repair the tile holds 12,493 cells at 58.1%.

========================== ========= =========
figure                     synthesis placed
========================== ========= =========
cells                      10,950    12,493
WNS at SS (ps)             +3 (est.) +32.5
TNS at SS (ps)             --        0
hold at SS, ideal (ps)     --        +14.3
========================== ========= =========

The worst placed paths start at ``p1_local`` and end in the multiplier's
first stage (+32.5 and +34.0 ps), as the unit's own synthesis predicted (75 ps
there before wires). A trial synthesis had found the store read 120 ps short
when the head index was decoded from the top's binary index. The tile now
takes the index with the row into P1 and holds it one-hot, and the path no
longer shows among the worst. Nothing was routed in this run.
