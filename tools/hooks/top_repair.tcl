# Repair settings of the top's clock tree and routing runs
# Repairs buffer for the limits and the budgets alone. Their own cures of nets
# that neighbours could throw, on nets into or over the tiles, are off: no
# check asks for them, and on the top's buses they put a repeater every 25 to
# 35 um where the slew limit needs one every 150 um.
set_signoff_parts -noise_cures 0

# The clock tree and global routing runs pad only hold ends under the margin.
# By default they also pad ends that meet it narrowly, and the repairs of
# later stages move those ends again anyway. Detailed routing, whose wires
# are final, keeps the default.
set hold_repair_options -hold_missed_only
