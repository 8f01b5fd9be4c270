# Router command of the hand-off views. It stays out of tools.mk, whose
# content is an input of every stage.

# The timing model cannot carry the top's crossing exceptions between clk and
# hclk (LPN-0006), so the top's model times those paths as plain ones and may
# be tighter than the layout there.
# The constraint sessions load both corners, and the run's closing checks
# then time the first scene alone (STA-1556), as in the final stage. The
# script itself names each corner.
PNR_VIEW_RUN = $(PNR_RUN) --allow LPN-0006 --allow STA-1556
