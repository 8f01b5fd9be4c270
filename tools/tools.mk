# Team tools and their options

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Thread counts, fixed for repeatable results on a shared machine
SYNTH_THREADS := 8
PNR_THREADS := 8
EQUIV_THREADS := 8
export SYNTH_THREADS EQUIV_THREADS

# Every run stops at what a tool drops, defaults or guesses, such as a
# constraint that matches nothing, and its exit code gives the checks that
# the stage names in its hook.
# The clock gates are the kit's ICG placed by hand in the RTL wrapper, while
# the dont-use list keeps synthesis from adding any, so OUT-012 may pass.
SYNTH_RUN = $(SYNTH) --no-guess --allow OUT-012 tools/synth.tcl
# With SS and FF loaded together, the kit's FF RVT library gives XOR and XNOR
# a non-unate arc that the SS library lacks. It is passed by (STA-1122), and
# the unate arcs that both libraries share still time the cells.
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS) --no-guess --allow STA-1122
# The ECO stage test reroutes a spoiled tile outside the stage hooks, so it
# passes DRT-9890 (density rules that need metal fill) as detailed routing does.
PNR_SPOIL_RUN = $(PNR_RUN) --allow DRT-9890
EQUIV_RUN = tools/equivalence.sh
TOOL_FILES := tools/tools.mk tools/synth.tcl

# Commands of the router's own, sourced by the stage scripts where present
FLOW_HOOKS := tools/hooks
export FLOW_HOOKS

# Simulator command of the scan shift and four-state reset checks
SIM_THREADS := 4
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS)
