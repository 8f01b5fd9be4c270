# Geneseo-PSR build; the tools are named in tools/tools.mk

.DEFAULT_GOAL := tile-place
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/handoff.mk
include flow/Makefile.inc
include flow/psr_top.mk
include model/model.mk
include flow/reports.mk
include flow/slvt.mk
include flow/dft.mk
include flow/handoff.mk
include flow/buffers.mk
include eco/eco.mk

# Landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# The grade design files against their sources, and the same on a copy whose
# source changed, where the comparison must fail
.PHONY: grade-designs-test
grade-designs-test:
	python3 scripts/grade_designs.py --check
	@rm -rf build/grade_designs_test && mkdir -p build/grade_designs_test/designs
	@cp design.json build/grade_designs_test/ && cp designs/*.json build/grade_designs_test/designs/
	@sed -i 's/"seconds": 40/"seconds": 41/' build/grade_designs_test/design.json
	@if python3 scripts/grade_designs.py --check --root build/grade_designs_test; then \
		echo "grade-designs-test: the check passed on a changed source"; exit 1; \
	else echo "grade-designs-test: the check fails on a changed source, as it must"; fi

# Whole sign-off of both levels of every build, the project's own checks,
# the hand-off views and release 1.4's checksums, outside CI
.PHONY: signoff
signoff:
	scripts/signoff.sh
