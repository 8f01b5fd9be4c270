# Checks that end the metal-only ECO's scratch routing
# In the scratch copy every held net is special (DRT-9828), and the old wires
# at a branch's pin belong to another net there, which the router counts as
# faults (DRT-9910) that the spliced layout does not have. The check run
# judges the spliced layout by its own design rule check. DRT-9890 as for
# detailed routing. The scratch copy has open special nets by design, so the
# run ends on no check of its own.
check_run -allow {DRT-9828 DRT-9910 DRT-9890} {}
