# Hand-off views of the tile and the top for chip integration

HANDOFF := build/handoff$(GRADE_SUFFIX)
HANDOFF_STAMPS := build/stamps$(GRADE_SUFFIX)
HANDOFF_COMMIT := $(HANDOFF_STAMPS)/handoff_commit

.PHONY: handoff handoff-views handoff-check-pins handoff-pins-test top-abstract

# Every build, each into its own folder (build/handoff, build/handoff_1150,
# build/handoff_wide). The tile is finished in a make of its own first,
# because its views for the top come from placement unless its final layout
# exists or is a goal. The speed grades keep release 1.2's top pins; the
# derivative has pins of its own, listed in its hand-off.
handoff:
	@start=$$(date +%s); \
	for build in "" 1150 wide; do \
		$(MAKE) BUILD=$$build tile-final tile-abstract && $(MAKE) BUILD=$$build top-final && \
		$(MAKE) BUILD=$$build handoff-views $$([ "$$build" = wide ] || echo handoff-check-pins) || exit 1; \
	done; \
	echo "handoff: done in $$(( $$(date +%s) - start )) s"

# The top's LEF and bump list of release 1.2, which are release 1.0's and
# which every grade keeps
TOP_RELEASE_SHA256 := \
	c6ec8434fe46607c750c6fed06332dbeeb281ec3aa1e0b7b120659e14098e960 $(TOP).lef \
	a427b284e0a8d53bc65f74cac25b4c9f34b52b40b6c69f4d434ceb01fd842689 $(TOP).bumps.tsv

handoff-check-pins: $(HANDOFF)/MANIFEST.tsv
	cd $(HANDOFF)/$(TOP) && printf '%s  %s\n' $(TOP_RELEASE_SHA256) | sha256sum --check

# The same comparison on a copy with one pin's shape changed must fail
handoff-pins-test: $(HANDOFF)/MANIFEST.tsv
	@rm -rf build/handoff_pins_test && mkdir -p build/handoff_pins_test
	cp $(HANDOFF)/$(TOP)/$(TOP).lef $(HANDOFF)/$(TOP)/$(TOP).bumps.tsv build/handoff_pins_test/
	sed -i '0,/RECT /s/RECT /RECT  /' build/handoff_pins_test/$(TOP).lef
	@if cd build/handoff_pins_test && printf '%s  %s\n' $(TOP_RELEASE_SHA256) | sha256sum --check; then \
		echo "handoff-pins-test: the comparison passed a changed LEF"; exit 1; \
	else echo "handoff-pins-test: the comparison fails on a changed LEF, as it must"; fi

# Commit that the views are built from. Every view depends on it, so the
# manifest never names a commit that a view was not built from.
$(HANDOFF_COMMIT): FORCE
	@mkdir -p $(dir $@)
	@echo "$$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo -dirty)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): $$(cat $@)"; fi

# Views of one level: $(1) level, $(2) its build folder, $(3) its stage runner,
# $(4) its environment, $(5) the folder of its LEF and Liberty, $(6) the hand-off folder
define handoff_level
$(6)/$(1)/$(1)_SS.spef $(6)/$(1)/$(1)_FF.spef $(6)/$(1)/$(1).v $(6)/$(1)/$(1).lvs.v &: \
		$(2)/6_final.odb flow/handoff/views.tcl $(HANDOFF_COMMIT)
	$$(call $(3),handoff_views,$$(call $(4),SS FF) HANDOFF_DIR=$(6)/$(1) $$(PNR_VIEW_RUN) flow/handoff/views.tcl)

$(6)/$(1)/$(1).%.sdc: $(6)/$(1)/$(1)_SS.spef $(6)/$(1)/$(1)_FF.spef \
		$(wildcard constraints/$(1)$(SDC_SUFFIX).*.sdc) flow/handoff/constraints.tcl
	$$(call $(3),handoff_$$*_sdc,$$(call $(4),SS FF) HANDOFF_DIR=$(6)/$(1) HANDOFF_MODE=$$* \
		$$(PNR_VIEW_RUN) flow/handoff/constraints.tcl)

$(6)/$(1)/$(1).gds: $(2)/final/$(1).gds $(HANDOFF_COMMIT)
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(6)/$(1)/$(1).lef: $(5)/$(1).lef $(HANDOFF_COMMIT)
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(6)/$(1)/$(1)_%.lib: $(5)/$(1)_%.lib $(HANDOFF_COMMIT)
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

$(eval $(call handoff_level,$(TILE),$(TILE_BUILD),run_stage,tile_env,$(TILE_BUILD)/abstract,$(HANDOFF)))
$(eval $(call handoff_level,$(TOP),$(TOP_BUILD),run_top_stage,top_env,$(TOP_BUILD)/abstract,$(HANDOFF)))

# Abstract of the top, one corner in each session, as for the tile
top-abstract: $(TOP_BUILD)/abstract/$(TOP).lef $(TOP_BUILD)/abstract/$(TOP)_FF.lib

$(TOP_STAMPS)/abstract: $(TOP_BUILD)/6_final.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_MACROS) $(TOP_BANK_FF) \
		flow/lib/abstract.tcl flow/handoff.mk FORCE
	$(content_stamp)

# Both grades hand off one top LEF. Only the grade has SLVT implants, whose
# obstructions over the whole die are left out of its LEF. Every routing
# layer is obstructed over the whole die in both, and the implants stand in
# the GDS.
TOP_LEF_LEFT_OUT := $(if $(SPEED_GRADE),SLVTN SLVTP)

$(TOP_BUILD)/abstract/$(TOP).lef $(TOP_BUILD)/abstract/$(TOP)_SS.lib &: $(TOP_STAMPS)/abstract
	$(call run_top_stage,abstract_SS,$(call top_env,SS) VIEW_STAGE=6_final LEF_LEFT_OUT="$(TOP_LEF_LEFT_OUT)" \
		$(PNR_VIEW_RUN) flow/lib/abstract.tcl)

$(TOP_BUILD)/abstract/$(TOP)_FF.lib: $(TOP_STAMPS)/abstract
	$(call run_top_stage,abstract_FF,$(call top_env,FF) VIEW_STAGE=6_final $(PNR_VIEW_RUN) flow/lib/abstract.tcl)

# Power bumps of the top, written by its final stage
$(TOP_BUILD)/final/bumps.tsv: $(TOP_BUILD)/6_final.odb ;

$(HANDOFF)/$(TOP)/$(TOP).bumps.tsv: $(TOP_BUILD)/final/bumps.tsv $(HANDOFF_COMMIT)
	@mkdir -p $(dir $@)
	cp $< $@

# Spare cells of the top, checked against its placement and listed
$(HANDOFF)/$(TOP)/$(TOP).spares.tsv: $(TOP_BUILD)/final/$(TOP).def $(TOP_BUILD)/2_place.def scripts/spare_cells.py \
		$(HANDOFF_COMMIT)
	@mkdir -p $(dir $@)
	python3 scripts/spare_cells.py --def $(TOP_BUILD)/final/$(TOP).def --placed $(TOP_BUILD)/2_place.def \
		--setup flow/$(TOP)/setup.tcl --lef $(PLATFORM_DIR)/lef -o $@

# The derivative's pin lists, which its floorplan checks hold the layout to
HANDOFF_PIN_LISTS := $(if $(WIDE),$(HANDOFF)/$(TILE)/$(TILE).pins.tsv $(HANDOFF)/$(TOP)/$(TOP).pins.tsv)

$(HANDOFF)/$(TILE)/$(TILE).pins.tsv: flow/$(TILE)/pins_wide.tsv $(HANDOFF_COMMIT)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/$(TOP)/$(TOP).pins.tsv: flow/$(TOP)/pins_wide.tsv $(HANDOFF_COMMIT)
	@mkdir -p $(dir $@)
	cp $< $@

# Every view, checked and listed with its checksum
HANDOFF_FILES := $(foreach level,$(TILE) $(TOP),$(addprefix $(HANDOFF)/$(level)/$(level), \
	.gds .lef .v .lvs.v _SS.spef _FF.spef _SS.lib _FF.lib .func.sdc .shift.sdc)) \
	$(HANDOFF)/$(TOP)/$(TOP).bumps.tsv $(HANDOFF)/$(TOP)/$(TOP).spares.tsv $(HANDOFF_PIN_LISTS)

handoff-views: $(HANDOFF)/MANIFEST.tsv

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) flow/handoff/manifest.py $(HANDOFF_COMMIT) FORCE
	python3 flow/handoff/manifest.py --root $(HANDOFF) --commit "$$(cat $(HANDOFF_COMMIT))" \
		--level $(TILE) --level $(TOP) --extra $(TOP)/$(TOP).bumps.tsv \
		--extra $(TOP)/$(TOP).spares.tsv $(foreach list,$(HANDOFF_PIN_LISTS),--extra $(patsubst $(HANDOFF)/%,%,$(list))) -o $@

# Port arcs of one tile in the top, from its hand-off Liberty and from flat
# timing of the hand-off netlists and parasitics, for the run record
HANDOFF_ARCS := build/handoff_arcs$(GRADE_SUFFIX)

.PHONY: handoff-arcs
handoff-arcs: $(HANDOFF)/MANIFEST.tsv scripts/handoff_arcs.tcl scripts/flat_design.tcl
	@mkdir -p $(HANDOFF_ARCS)
	@for corner in SS FF; do \
		for view in liberty flat; do \
			echo "arcs $$view $$corner: log in $(HANDOFF_ARCS)/$$view.$$corner.log"; \
			ARC_VIEW=$$view ARC_CORNER=$$corner ARC_OUT=$(HANDOFF_ARCS) ARC_HANDOFF=$(HANDOFF) \
				$(REPORT_RUN) scripts/handoff_arcs.tcl > $(HANDOFF_ARCS)/$$view.$$corner.log 2>&1 || \
				{ tail -20 $(HANDOFF_ARCS)/$$view.$$corner.log; exit 1; }; \
		done; \
	done
	python3 scripts/handoff_arcs.py $(HANDOFF_ARCS)

# Release 1.4's tile layouts and tile hand-off views, which the 1,000 MHz and
# 1,150 MHz builds keep byte for byte: the final DEF and GDS of the tile and
# every tile view of each grade's manifest (flow/release_1_4.sha256, written by
# scripts/release_checksums.py from a build of release 1.4, whose top rows the
# check leaves out, since release 1.6 lays out the tops again)
RELEASE_KEPT := flow/release_1_4.sha256
RELEASE_KEPT_TEST := build/release_kept_test

.PHONY: release-kept release-kept-test
release-kept:
	python3 scripts/release_checksums.py check --build build --list $(RELEASE_KEPT) --level tile

# The comparison must pass on a file with its listed checksum and fail on the
# same file with one byte changed, and on a missing file; with --level tile it
# must pass a changed file of the top and fail a changed file of the tile.
release-kept-test:
	@rm -rf $(RELEASE_KEPT_TEST) && mkdir -p $(RELEASE_KEPT_TEST)/build/handoff/psr_tile $(RELEASE_KEPT_TEST)/build/handoff/psr_top
	@printf 'VDD 16.2 16.2\n' > $(RELEASE_KEPT_TEST)/build/handoff/bumps.tsv
	@printf 'tile\n' > $(RELEASE_KEPT_TEST)/build/handoff/psr_tile/psr_tile.v
	@printf 'top\n' > $(RELEASE_KEPT_TEST)/build/handoff/psr_top/psr_top.v
	@(echo "# test list"; cd $(RELEASE_KEPT_TEST)/build && sha256sum handoff/bumps.tsv \
		handoff/psr_tile/psr_tile.v handoff/psr_top/psr_top.v) > $(RELEASE_KEPT_TEST)/list
	python3 scripts/release_checksums.py check --build $(RELEASE_KEPT_TEST)/build --list $(RELEASE_KEPT_TEST)/list
	@printf 'top changed\n' > $(RELEASE_KEPT_TEST)/build/handoff/psr_top/psr_top.v
	python3 scripts/release_checksums.py check --build $(RELEASE_KEPT_TEST)/build --list $(RELEASE_KEPT_TEST)/list \
		--level tile
	@printf 'tile changed\n' > $(RELEASE_KEPT_TEST)/build/handoff/psr_tile/psr_tile.v
	@if python3 scripts/release_checksums.py check --build $(RELEASE_KEPT_TEST)/build --list $(RELEASE_KEPT_TEST)/list \
		--level tile > $(RELEASE_KEPT_TEST)/tile.log; then cat $(RELEASE_KEPT_TEST)/tile.log; \
		echo "release-kept-test: the tile comparison passed a changed tile file"; exit 1; fi
	@grep -q "^DIFFERS handoff/psr_tile/psr_tile.v" $(RELEASE_KEPT_TEST)/tile.log || \
		{ echo "release-kept-test: no DIFFERS line for the tile"; exit 1; }
	@sed -i 's/16.2 16.2/16.2 16.3/' $(RELEASE_KEPT_TEST)/build/handoff/bumps.tsv
	@if python3 scripts/release_checksums.py check --build $(RELEASE_KEPT_TEST)/build --list $(RELEASE_KEPT_TEST)/list \
		> $(RELEASE_KEPT_TEST)/changed.log; then cat $(RELEASE_KEPT_TEST)/changed.log; \
		echo "release-kept-test: the comparison passed a changed file"; exit 1; fi
	@grep -q "^DIFFERS handoff/bumps.tsv" $(RELEASE_KEPT_TEST)/changed.log || { echo "release-kept-test: no DIFFERS line"; exit 1; }
	@rm $(RELEASE_KEPT_TEST)/build/handoff/bumps.tsv
	@if python3 scripts/release_checksums.py check --build $(RELEASE_KEPT_TEST)/build --list $(RELEASE_KEPT_TEST)/list \
		> $(RELEASE_KEPT_TEST)/missing.log; then cat $(RELEASE_KEPT_TEST)/missing.log; \
		echo "release-kept-test: the comparison passed a missing file"; exit 1; fi
	@grep -q "^MISSING handoff/bumps.tsv" $(RELEASE_KEPT_TEST)/missing.log || { echo "release-kept-test: no MISSING line"; exit 1; }
	@echo "release-kept-test: the comparison passes the listed files, fails one changed or missing, and with --level tile passes a changed top file and fails a changed tile file, as it must"
