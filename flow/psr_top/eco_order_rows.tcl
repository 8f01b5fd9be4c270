# Release 1.1 change on the routed top: ORDER_COUNT counts rows
# The cones come from the patched RTL's synthesis (scripts/eco_cone.py). The
# release has no spare cells, so the new gates take free sites on every layer.

source flow/lib/eco_cone.tcl

# The extracted parasitics know no new pin, so the timer takes placement
# estimates until the round extracts the routed result again.
estimate_parasitics -placement

eco_import_cones $::env(ECO_CONE) eco_order_rows $build/reports/5_1_eco_edits.txt
