# Geneseo-PSR build; the tools are named in tools/tools.mk

.DEFAULT_GOAL := tile-place
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/handoff.mk
include flow/Makefile.inc
include flow/psr_top.mk
include model/model.mk
include flow/reports.mk
include flow/dft.mk
include flow/handoff.mk
include flow/buffers.mk
include eco/eco.mk

# Landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# Whole sign-off of both levels and the project's own checks, outside CI
.PHONY: signoff
signoff:
	scripts/signoff.sh
