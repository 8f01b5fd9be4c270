Four scan chains in the tile
============================

State: commit "Four scan chains per tile for balanced top chains" with the
flow changes of this record in the working tree, run with ``make tile-place
tile-abstract tile-check-floorplan tile-equivalence``.

The RTL change gave the tile four scan inputs and outputs
(``TILE_SCAN_CHAINS``), and the flow still stitched one chain from a scalar
port. Placement stopped right after global placement::

    Error: place.tcl, 21 invalid command name "NULL": a call before this one found nothing

because ``scan_in`` is now a bus and has no bit of that name. The equivalence
script failed the same way on the netlist (``no scan_out output``), since it
only knew a one-bit ``scan_out`` declaration.

The stitching now deals the scan flops into four strips of equal count from
west to east, sorted by x, and each chain runs from ``scan_in[i]`` down the
west half of strip ``i`` and back up its east half to ``scan_out[i]``. The
floorplan places the scan pins on the north edge above their strips, clear of
the M5 stripes, so that both ends of a chain lie next to its pins. The port
constraints name ``scan_in*`` and ``scan_out*``, and the floorplan check now
requires four chains, each from its own input to its own output, within 2% of
their mean length.

================================ ================= =================
figure                           one chain         four chains
================================ ================= =================
chains (flops)                   2,786             696, 697, 696, 697
cells after placement            12,493            12,548
utilization                      58.1%             58.2%
WNS at SS (ps)                   +32.5             +41.5
TNS at SS (ps)                   0                 0
hold at SS, ideal clocks (ps)    +14.3             +14.4
================================ ================= =================

Placement, the views for the top (with ``scan_in[3:0]`` and
``scan_out[3:0]``), the floorplan check and both equivalence checks passed,
and the early sign-off run on the placed DEF passed its five checks. The
floorplan check was seen to fail on three edited copies of the placed DEF:
two chains with their outputs swapped, 30 flops moved from chain 0 to chain 1
(666 to 727 flops) and a chain whose input was renamed.
