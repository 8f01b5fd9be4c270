# Flat timing, stall and clock reports, and the targets that sign-off does not measure

# The placed databases with parasitics estimated here, or the final layouts with
# the parasitics that sign-off extracted at each corner. REPORT_EXTRACTION=flow
# takes the flow's own extraction of the final layouts instead.
REPORT_LAYOUT ?= placed
REPORTS ?= build/reports$(GRADE_SUFFIX)/$(REPORT_LAYOUT)
REPORT_LOGS := $(REPORTS)/logs
REPORT_THREADS ?= 4
# The sessions take the router's plain command line, because the placement
# estimate leaves out a few constant nets, at which the layout stages' stricter
# runs stop. The scripts judge the annotation themselves.
REPORT_RUN = $(PNR) -exit -no_splash -threads $(REPORT_THREADS)
REPORT_SIGNOFF ?= build/signoff
REPORT_TILE_SIGNOFF ?= $(REPORT_SIGNOFF)/$(TILE)$(GRADE_SUFFIX)
REPORT_TOP_SIGNOFF ?= $(REPORT_SIGNOFF)/$(TOP)$(GRADE_SUFFIX)
# A test can tighten the limits: REPORT_SLACK_MARGIN, CLOCK_INSERTION_LIMIT and
# CLOCK_SKEW_LIMIT in ps, and the options of check_targets.py in TARGET_OPTIONS.
# A speed grade and the derivative keep the tile within 62% (60% and 2 points),
# and the derivative's top is about 2:1 (1.9 to 2.1).
TARGET_OPTIONS ?= $(if $(BUILD),--utilization-tolerance 2) $(if $(WIDE),--aspect 2.0 --aspect-tolerance 0.1)
# Least stall slack into any tile, in ps (specification, Flow control and the
# stall); a speed grade's stall must only meet timing (Speed grades), and the
# derivative keeps the 1,000 MHz grade's margins (Wide derivative)
STALL_SETUP_TARGET ?= $(if $(SPEED_GRADE),0,250)
STALL_HOLD_TARGET ?= $(if $(SPEED_GRADE),0,100)
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF

ifeq ($(REPORT_LAYOUT),placed)
REPORT_TILE_DB ?= $(TILE_BUILD)/2_place.odb
REPORT_TOP_DB ?= $(TOP_BUILD)/2_place.odb
REPORT_TILE_DEF ?= $(TILE_BUILD)/2_place.def
REPORT_TOP_DEF ?= $(TOP_BUILD)/2_place.def
REPORT_PARASITICS := estimated
REPORT_TILE_NETLIST := $(REPORTS)/estimate/$(TILE).v
REPORT_TOP_NETLIST := $(REPORTS)/estimate/$(TOP).v
REPORT_INPUTS := $(REPORT_TILE_NETLIST) $(REPORT_TOP_NETLIST)
# The estimate holds wires alone, so one file serves both corners.
report_spef = $(REPORTS)/estimate/$(1).spef
else ifeq ($(REPORT_LAYOUT),final)
REPORT_TILE_DEF ?= $(TILE_BUILD)/final/$(TILE).def
REPORT_TOP_DEF ?= $(TOP_BUILD)/final/$(TOP).def
REPORT_EXTRACTION ?= signoff
REPORT_PARASITICS := $(REPORT_EXTRACTION)
REPORT_INPUTS :=
ifeq ($(REPORT_EXTRACTION),flow)
REPORT_TILE_NETLIST ?= $(TILE_BUILD)/final/$(TILE).v
REPORT_TOP_NETLIST ?= $(TOP_BUILD)/final/$(TOP).v
report_spef = $(if $(filter $(TILE),$(1)),$(TILE_BUILD),$(TOP_BUILD))/final/$(1).spef
else
REPORT_TILE_NETLIST ?= $(REPORT_TILE_SIGNOFF)/layout/final.v
REPORT_TOP_NETLIST ?= $(REPORT_TOP_SIGNOFF)/layout/final.v
report_spef = $(if $(filter $(TILE),$(1)),$(REPORT_TILE_SIGNOFF),$(REPORT_TOP_SIGNOFF))/parasitics/$(2).spef
endif
else
$(error REPORT_LAYOUT is placed or final, not $(REPORT_LAYOUT))
endif

# Run session $(1) with its log, after taking away its old outputs $(2). Its
# exit code is kept for the summary targets, so that a session that misses a
# limit still leaves its report for the next step.
define run_session
	@mkdir -p $(REPORT_LOGS)
	@rm -f $(2) $(REPORT_LOGS)/$(1).log
	@echo "$(1): log in $(REPORT_LOGS)/$(1).log"
	@$(3) > $(REPORT_LOGS)/$(1).log 2>&1; echo $$? > $@
endef

# Last lines of each session, and a failure if any session failed
define session_summary
	@failed=0; for name in $(1); do \
		tail -n 2 $(REPORT_LOGS)/$$name.log; \
		[ "$$(cat $(REPORT_LOGS)/$$name.status)" = 0 ] || failed=1; \
	done; exit $$failed
endef

.PHONY: reports flat-timing stall-report clock-report check-targets check-buffers

# The buffer class limits are release 1.2's targets for the 1,000 MHz top.
reports: flat-timing stall-report clock-report check-targets $(if $(and $(filter final,$(REPORT_LAYOUT)),$(if $(BUILD),,1)),check-buffers)

# Hold need of one west and one local bit at FF, with and without the
# derates, on the flow's extraction of a routed top (HOLD_NEED_DB)
HOLD_NEED_DB ?= $(TOP_BUILD)/6_final.odb
HOLD_NEED_PORTS ?= west_data[5] loc_data[5]
.PHONY: hold-need
hold-need: $(TOP_BANK_FF)
	@mkdir -p $(REPORTS)
	$(call top_env,SS FF) HOLD_DB=$(HOLD_NEED_DB) HOLD_PORTS="$(HOLD_NEED_PORTS)" HOLD_OUT=$(REPORTS)/hold_need.txt \
		$(REPORT_RUN) scripts/hold_need.tcl > $(REPORTS)/hold_need.log 2>&1 || { tail -20 $(REPORTS)/hold_need.log; exit 1; }
	@cat $(REPORTS)/hold_need.txt

# Buffer classes of the final top against their limits, in a table beside the reports
check-buffers:
	@mkdir -p $(REPORTS)
	$(MAKE) --no-print-directory top-buffer-classes BUFFER_TABLE=$(REPORTS)/psr_top_buffers.rst

# Netlists and estimated parasitics of the placed levels
$(REPORTS)/estimate/%.v $(REPORTS)/estimate/%.spef: FORCE
	@mkdir -p $(REPORT_LOGS)
	@echo "estimate $*: log in $(REPORT_LOGS)/estimate_$*.log"
	@if PLACED_DB=$(if $(filter $(TILE),$*),$(REPORT_TILE_DB),$(REPORT_TOP_DB)) REPORT_OUT=$(REPORTS)/estimate \
			$(REPORT_RUN) scripts/placed_parasitics.tcl > $(REPORT_LOGS)/estimate_$*.log 2>&1; then \
		echo "estimate $*: done"; \
	else \
		tail -20 $(REPORT_LOGS)/estimate_$*.log; echo "estimate $*: failed"; exit 1; \
	fi

# Flat timing: setup at SS and hold at FF in both modes, one corner in each session
report_env = REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_PARASITICS=$(REPORT_PARASITICS) \
	REPORT_TILE_NETLIST=$(REPORT_TILE_NETLIST) REPORT_TOP_NETLIST=$(REPORT_TOP_NETLIST) \
	REPORT_TILE_SPEF=$(call report_spef,$(TILE),$(2)) REPORT_TOP_SPEF=$(call report_spef,$(TOP),$(2))

$(REPORT_LOGS)/flat_%.status: $(REPORT_INPUTS) FORCE
	$(call run_session,flat_$*,$(REPORTS)/flat/$*.*,$(call report_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
		REPORT_OUT=$(REPORTS)/flat $(REPORT_RUN) scripts/flat_timing.tcl)

flat-timing: $(FLAT_SESSIONS:%=$(REPORT_LOGS)/flat_%.status)
	$(call session_summary,$(FLAT_SESSIONS:%=flat_%))

# The generated reports name the command that made them
REPORT_COMMAND = make $(strip $(MAKECMDGOALS) $(MAKEOVERRIDES))

# Stall into each tile, from the func sessions
stall-report: $(REPORT_LOGS)/flat_func_SS.status $(REPORT_LOGS)/flat_func_FF.status
	python3 scripts/stall_report.py --setup $(REPORTS)/flat/func_SS.stall.tsv \
		--hold $(REPORTS)/flat/func_FF.stall.tsv --margin $(or $(REPORT_SLACK_MARGIN),0) \
		--setup-target $(STALL_SETUP_TARGET) --hold-target $(STALL_HOLD_TARGET) \
		--command "$(REPORT_COMMAND)" --out $(REPORTS)/stall_report.rst

# Insertion delay and skew at every flop and bank clock pin
$(REPORT_LOGS)/clock_%.status: $(REPORT_INPUTS) FORCE
	$(call run_session,clock_$*,$(REPORTS)/clock/clock_$*.tsv,$(call report_env,func,$*) \
		REPORT_OUT=$(REPORTS)/clock $(REPORT_RUN) scripts/clock_report.tcl)

CLOCK_LIMITS = $(if $(CLOCK_INSERTION_LIMIT),--insertion-limit $(CLOCK_INSERTION_LIMIT)) \
	$(if $(CLOCK_SKEW_LIMIT),--skew-limit $(CLOCK_SKEW_LIMIT))

clock-report: $(REPORT_LOGS)/clock_SS.status $(REPORT_LOGS)/clock_FF.status
	$(call session_summary,clock_SS clock_FF)
	python3 scripts/clock_report.py --ss $(REPORTS)/clock/clock_SS.tsv --ff $(REPORTS)/clock/clock_FF.tsv \
		$(CLOCK_LIMITS) --command "$(REPORT_COMMAND)" --out $(REPORTS)/clock_report.rst

# Copies of the final layouts' reports in runs/, from a clean checkout only
.PHONY: record-reports
record-reports:
	@[ "$(REPORT_LAYOUT)" = final ] || { echo "record-reports takes REPORT_LAYOUT=final"; exit 1; }
	@for name in stall_report clock_report; do \
		grep -q "^at commit [0-9a-f]\{40\}\. " $(REPORTS)/$$name.rst || \
			{ echo "$(REPORTS)/$$name.rst is missing or comes from a changed checkout"; exit 1; }; \
		cp $(REPORTS)/$$name.rst runs/$${name}$(GRADE_SUFFIX).rst && echo "runs/$${name}$(GRADE_SUFFIX).rst"; \
	done

# Pin table of the integration notes, from the tile's abstract and the top's final layout
.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py --tile-lef $(TILE_BUILD)/abstract/$(TILE).lef \
		--top-def $(TOP_BUILD)/final/$(TOP).def --command "make $(if $(BUILD),BUILD=$(BUILD) )pin-table" \
		--out doc/pins$(GRADE_SUFFIX).inc

# The wide derivative's aligned west and east link pins, from its pin list
.PHONY: link-pin-table
link-pin-table:
	@[ -n "$(WIDE)" ] || { echo "link-pin-table lists the wide derivative's aligned pins: run it with BUILD=wide"; exit 1; }
	python3 scripts/link_pin_table.py --list flow/$(TOP)/pins_wide.tsv --command "make BUILD=wide link-pin-table" \
		--out doc/link_pins_wide.inc

# SLVT share, tile utilization, outline and the static drop of both levels
check-targets: $(REPORT_INPUTS)
	@mkdir -p $(REPORTS)
	@python3 scripts/check_targets.py --layout $(REPORT_LAYOUT) \
		--tile-netlist $(REPORT_TILE_NETLIST) --top-netlist $(REPORT_TOP_NETLIST) \
		--tile-def $(REPORT_TILE_DEF) --top-def $(REPORT_TOP_DEF) --lef $(PLATFORM_DIR)/lef \
		--tile-report $(REPORT_TILE_SIGNOFF)/report.json --top-report $(REPORT_TOP_SIGNOFF)/report.json \
		$(TARGET_OPTIONS) > $(REPORTS)/targets.txt; status=$$?; cat $(REPORTS)/targets.txt; exit $$status
