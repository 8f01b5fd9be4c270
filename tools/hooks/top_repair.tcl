# Repair settings of the top's placement, clock tree and routing runs
# Repairs buffer for the limits and the budgets alone. Their own cures of nets
# that neighbours could throw, on nets into or over the tiles, are off: no
# check asks for them, and on the top's buses they put a repeater every 25 to
# 35 um where the slew limit needs one every 150 um.
set_signoff_parts -noise_cures 0

# Global routing pads only hold ends under the margin. By default it also pads
# ends that meet it narrowly, and the repair after detailed routing moves those
# ends again anyway.
set hold_repair_options -hold_missed_only
