# Implementation flow of the top psr_top, with the tile and the SRAM as hard macros
# Stages redo only when the content of their inputs changed (content_stamp).

TOP := psr_top
TOP_BUILD := build/$(TOP)$(GRADE_SUFFIX)
TOP_LOGS := $(TOP_BUILD)/logs
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_RTL := rtl/psr_pkg.sv rtl/psr_clock_gate.sv rtl/psr_sync.sv rtl/psr_reset_sync.sv rtl/psr_sram.sv \
	rtl/psr_counters.sv rtl/psr_regs.sv rtl/psr_merge_ctrl.sv rtl/psr_top.sv
# A grade's constraint files source the 1,000 MHz grade's
TOP_SDC := $(sort $(wildcard constraints/$(TOP)$(SDC_SUFFIX).*.sdc) $(if $(SPEED_GRADE),$(wildcard constraints/$(TOP).*.sdc)))
TOP_SETUP := flow/$(TOP)/setup.tcl flow/lib/util.tcl flow/lib/load.tcl

# The tile's LEF and Liberty, written by its own flow
TOP_TILE_VIEWS ?= $(TILE_BUILD)/abstract
TOP_MACROS := $(TOP_TILE_VIEWS)/$(TILE).lef $(TOP_TILE_VIEWS)/$(TILE)_SS.lib $(TOP_TILE_VIEWS)/$(TILE)_FF.lib

top_env = FLOW_LEVEL=$(TOP) FLOW_DESIGN=$(TOP) FLOW_BUILD=$(TOP_BUILD) FLOW_CORNER="$(1)" \
	FLOW_RTL="$(TOP_RTL)" TILE_VIEWS=$(TOP_TILE_VIEWS)

# Run one stage of the top with its log, and show the end of the log on failure
define run_top_stage
	@mkdir -p $(TOP_LOGS)
	@echo "$(TOP) $(1): log in $(TOP_LOGS)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(TOP_LOGS)/$(1).log 2>&1; then \
		echo "$(TOP) $(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -40 $(TOP_LOGS)/$(1).log; echo "$(TOP) $(1): failed"; exit 1; \
	fi
endef

.PHONY: top-synth top-floorplan top-place top-draw

# The slow view comes with the LEF from the tile's first abstract session.
$(TILE_BUILD)/abstract/$(TILE)_SS.lib: $(TILE_BUILD)/abstract/$(TILE).lef ;

# Synthesis, with the tile and the banks as cells of their Liberty
top-synth: $(TOP_BUILD)/synth/$(TOP).v

$(TOP_STAMPS)/synth: $(TOP_RTL) $(TOP_SDC) $(TOP_SETUP) $(TOP_MACROS) $(TOOL_FILES) FORCE
	$(content_stamp)

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_STAMPS)/synth
	$(call run_top_stage,synth,$(call top_env,SS) $(SYNTH_RUN))

# Floorplan: tiles, banks, pins, taps, power grid and scan flops
top-floorplan: $(TOP_BUILD)/1_floorplan.odb

$(TOP_STAMPS)/floorplan: $(TOP_BUILD)/synth/$(TOP).v $(TOP_SDC) $(TOP_SETUP) $(TOP_MACROS) \
		flow/lib/scan.tcl flow/$(TOP)/floorplan.tcl flow/$(TOP)/pdn.tcl flow/$(TOP)/pins.tcl flow/$(TOP)/pins.tsv \
		$(if $(WIDE),flow/$(TOP)/pins_wide.tcl) FORCE
	$(content_stamp)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(call run_top_stage,floorplan,$(call top_env,SS) $(PNR_RUN) flow/$(TOP)/floorplan.tcl)

# Placement, port buffers and repair at the slow corner
top-place: $(TOP_BUILD)/2_place.odb

$(TOP_STAMPS)/place: $(TOP_BUILD)/1_floorplan.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_MACROS) \
		flow/$(TOP)/place.tcl flow/$(TOP)/scan.tcl flow/$(TOP)/spares.tcl $(wildcard $(FLOW_HOOKS)/place.tcl) \
		$(wildcard $(FLOW_HOOKS)/top_repair.tcl) FORCE
	$(content_stamp)

$(TOP_BUILD)/2_place.odb: $(TOP_STAMPS)/place
	$(call run_top_stage,place,$(call top_env,SS) $(PNR_RUN) flow/$(TOP)/place.tcl)

# Picture of the placed top, drawn by the open viewer
LAYOUT_VIEWER ?= openroad -no_splash
top-draw: $(TOP_BUILD)/2_place.png

$(TOP_BUILD)/2_place.png: $(TOP_BUILD)/2_place.odb scripts/draw_layout.tcl
	$(call run_top_stage,draw,LAYOUT_DEF=$(TOP_BUILD)/2_place.def LAYOUT_PNG=$@ \
		LAYOUT_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_TILE_VIEWS)/$(TILE).lef" \
		QT_QPA_PLATFORM=offscreen timeout 600 $(LAYOUT_VIEWER) -gui -exit scripts/draw_layout.tcl)

# Floorplan and scan targets on the placed top. The wide derivative's top is
# about 2:1 (1.9 to 2.1), its east link pins stand at the y and layer of
# their west partners, and its pins are held to its own list.
TOP_PIN_LIST := flow/$(TOP)/pins$(if $(WIDE),_wide).tsv
TOP_CHECK_OPTIONS := $(if $(WIDE),--aspect 2.0 --aspect-tolerance 0.1 --aligned-links)
TOP_CHECK = python3 scripts/check_floorplan.py --level top --setup flow/$(TOP)/setup.tcl \
	--lef $(PLATFORM_DIR)/lef --lef $(TOP_TILE_VIEWS)/$(TILE).lef --tile-def $(TILE_BUILD)/2_place.def \
	$(TOP_CHECK_OPTIONS) --def

.PHONY: top-check-floorplan
top-check-floorplan: $(TOP_BUILD)/2_place.odb
	$(TOP_CHECK) $(TOP_BUILD)/2_place.def
	python3 scripts/pin_list.py check --def $(TOP_BUILD)/2_place.def --list $(TOP_PIN_LIST)

# The derivative's checks must fail on a copy of its placed top with one east
# link pin moved a track along the east edge, which the edge and layer checks
# still pass, and pass on the placed top itself.
TOP_PIN_TEST := build/top_pin_test$(GRADE_SUFFIX)
TOP_PIN_MOVED := east_data[0]

.PHONY: top-pin-test
top-pin-test: $(TOP_BUILD)/2_place.odb
	@[ -n "$(WIDE)" ] || { echo "top-pin-test holds the wide derivative's aligned link pins: run it with BUILD=wide"; exit 1; }
	@rm -rf $(TOP_PIN_TEST) && mkdir -p $(TOP_PIN_TEST)
	awk '$$1 == "-" { name = $$2 } \
		name == "$(TOP_PIN_MOVED)" && $$2 ~ /^(PLACED|FIXED)$$/ { sub(/ [0-9]+ \)/, " " $$5 + 96 " )"); name = "" } \
		{ print }' $(TOP_BUILD)/2_place.def > $(TOP_PIN_TEST)/2_place.def
	@diff $(TOP_BUILD)/2_place.def $(TOP_PIN_TEST)/2_place.def | tee $(TOP_PIN_TEST)/spoiled.diff
	@[ "$$(grep -c '^>' $(TOP_PIN_TEST)/spoiled.diff)" = 1 ] || { echo "TOP PIN TEST FAIL: the copy does not have one pin moved"; exit 1; }
	@if $(TOP_CHECK) $(TOP_PIN_TEST)/2_place.def > $(TOP_PIN_TEST)/spoiled.log 2>&1; then \
		cat $(TOP_PIN_TEST)/spoiled.log; echo "TOP PIN TEST FAIL: the floorplan check passed the moved pin"; exit 1; fi
	@grep -v "^    scan_in" $(TOP_PIN_TEST)/spoiled.log
	@grep -q "^PASS pins:" $(TOP_PIN_TEST)/spoiled.log && grep -q "^FAIL link alignment:" $(TOP_PIN_TEST)/spoiled.log \
		&& grep -qF "FAIL: pin $(TOP_PIN_MOVED) spans y " $(TOP_PIN_TEST)/spoiled.log \
		|| { echo "TOP PIN TEST FAIL: the floorplan check failed otherwise"; exit 1; }
	@if python3 scripts/pin_list.py check --def $(TOP_PIN_TEST)/2_place.def --list $(TOP_PIN_LIST) \
		> $(TOP_PIN_TEST)/list.log 2>&1; then cat $(TOP_PIN_TEST)/list.log; \
		echo "TOP PIN TEST FAIL: the pin list check passed the moved pin"; exit 1; fi
	@cat $(TOP_PIN_TEST)/list.log
	@$(TOP_CHECK) $(TOP_BUILD)/2_place.def > $(TOP_PIN_TEST)/placed.log 2>&1 \
		|| { cat $(TOP_PIN_TEST)/placed.log; echo "TOP PIN TEST FAIL: the check failed the placed top"; exit 1; }
	@echo "TOP PIN TEST PASS: the floorplan and pin list checks failed the top with $(TOP_PIN_MOVED) moved and passed the placed top"

# The pin list from a routed top of release 1.0 (commit 5fd8109, make top-final
# there): make top-pin-list PIN_DEF=that checkout's build/psr_top/final/psr_top.def.
# The wide derivative's comes from its own routed top.
.PHONY: top-pin-list
ifneq ($(WIDE),)
top-pin-list: $(TOP_BUILD)/final/$(TOP).def
	python3 scripts/pin_list.py write --def $(TOP_BUILD)/final/$(TOP).def -o $(TOP_PIN_LIST) \
		--source "the routed top of the wide derivative (make BUILD=wide top-final, $(TOP_BUILD)/final/$(TOP).def)"
else
top-pin-list:
	@[ -n "$(PIN_DEF)" ] || { echo "top-pin-list takes PIN_DEF=DEF of release 1.0's routed top"; exit 1; }
	python3 scripts/pin_list.py write --def $(PIN_DEF) -o flow/$(TOP)/pins.tsv \
		--source "the routed top of release 1.0 (commit 5fd8109, make top-final, build/psr_top/final/psr_top.def)"
endif

# Spare cells of the final top, each of the placed top's still there
.PHONY: top-check-spares
top-check-spares: $(TOP_BUILD)/final/$(TOP).def
	python3 scripts/spare_cells.py --def $(TOP_BUILD)/final/$(TOP).def --placed $(TOP_BUILD)/2_place.def \
		--setup flow/$(TOP)/setup.tcl --lef $(PLATFORM_DIR)/lef

# Clock tree, SRAM clocks and repair at both corners
.PHONY: top-cts
top-cts: $(TOP_BUILD)/3_cts.odb

# The typical SRAM view under a second library name, for the fast corner
TOP_BANK_FF := $(TOP_BUILD)/views/fakeregfile_128x64_FF.lib

$(TOP_BANK_FF): $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
	@mkdir -p $(dir $@)
	sed '1s/^library(fakeregfile_128x64)/library(fakeregfile_128x64_FF)/' $< > $@

$(TOP_STAMPS)/cts: $(TOP_BUILD)/2_place.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_MACROS) $(TOP_BANK_FF) \
		flow/$(TOP)/clock.tcl flow/$(TOP)/clock_report.tcl flow/$(TOP)/port_hold.tcl flow/$(TOP)/scan.tcl $(wildcard $(FLOW_HOOKS)/cts.tcl) $(wildcard $(FLOW_HOOKS)/top_repair.tcl) FORCE
	$(content_stamp)

$(TOP_BUILD)/3_cts.odb: $(TOP_STAMPS)/cts
	$(call run_top_stage,cts,$(call top_env,SS FF) $(PNR_RUN) flow/$(TOP)/clock.tcl)

# Global and detailed routing, with repair at both corners
.PHONY: top-route
top-route: $(TOP_BUILD)/5_route.odb

$(TOP_STAMPS)/global_route: $(TOP_BUILD)/3_cts.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_MACROS) $(TOP_BANK_FF) \
		flow/$(TOP)/global_route.tcl flow/$(TOP)/clock_report.tcl flow/$(TOP)/port_hold.tcl flow/$(TOP)/scan.tcl $(wildcard $(FLOW_HOOKS)/global_route.tcl) $(wildcard $(FLOW_HOOKS)/top_repair.tcl) FORCE
	$(content_stamp)

$(TOP_BUILD)/4_global_route.odb: $(TOP_STAMPS)/global_route
	$(call run_top_stage,global_route,$(call top_env,SS FF) $(PNR_RUN) flow/$(TOP)/global_route.tcl)

$(TOP_STAMPS)/detail_route: $(TOP_BUILD)/4_global_route.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_MACROS) $(TOP_BANK_FF) \
		flow/$(TOP)/detail_route.tcl flow/$(TOP)/clock_report.tcl $(wildcard $(FLOW_HOOKS)/detail_route.tcl) $(wildcard $(FLOW_HOOKS)/top_repair.tcl) \
		$(wildcard $(FLOW_HOOKS)/routed_repair.tcl) FORCE
	$(content_stamp)

$(TOP_BUILD)/5_route.odb: $(TOP_STAMPS)/detail_route
	$(call run_top_stage,detail_route,$(call top_env,SS FF) $(PNR_RUN) flow/$(TOP)/detail_route.tcl)

# ECO on the routed top: timing in both modes, repair and routing of the changes
.PHONY: top-eco
top-eco: $(TOP_BUILD)/5_1_eco.odb

$(TOP_STAMPS)/eco: $(TOP_BUILD)/5_route.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_MACROS) $(TOP_BANK_FF) \
		flow/lib/eco.tcl $(wildcard flow/$(TOP)/eco_edits.tcl) $(wildcard $(FLOW_HOOKS)/eco.tcl) FORCE
	$(content_stamp)

$(TOP_BUILD)/5_1_eco.odb: $(TOP_STAMPS)/eco
	$(call run_top_stage,eco,$(call top_env,SS FF) $(PNR_RUN) flow/lib/eco.tcl)

# Fill, final database, hand-off files and bumps
.PHONY: top-final
top-final: $(TOP_BUILD)/final/$(TOP).gds

$(TOP_STAMPS)/final: $(TOP_BUILD)/5_1_eco.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_MACROS) $(TOP_BANK_FF) \
		flow/$(TOP)/final.tcl flow/$(TOP)/clock_report.tcl $(wildcard $(FLOW_HOOKS)/final.tcl) FORCE
	$(content_stamp)

$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/final
	$(call run_top_stage,final,$(call top_env,SS FF) $(PNR_RUN) flow/$(TOP)/final.tcl)

$(TOP_BUILD)/final/$(TOP).def: $(TOP_BUILD)/6_final.odb ;

# GDS: the kit's cells, the tile's own GDS, and the banks as empty cells,
# since the kit has no layout of the fakeregfile
TOP_TILE_GDS ?= $(TILE_BUILD)/final/$(TILE).gds

$(TOP_STAMPS)/gds: $(TOP_BUILD)/final/$(TOP).def $(TOP_TILE_GDS) $(TOP_TILE_VIEWS)/$(TILE).lef flow/lib/stream_gds.py FORCE
	$(content_stamp)

$(TOP_BUILD)/final/$(TOP).gds: $(TOP_STAMPS)/gds
	$(call run_top_stage,gds,python3 flow/lib/stream_gds.py --def $(TOP_BUILD)/final/$(TOP).def --top $(TOP) \
		--platform $(PLATFORM_DIR) --macro-lef $(TOP_TILE_VIEWS)/$(TILE).lef \
		--macro-lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --macro-gds $(TOP_TILE_GDS) \
		--allow-empty 'fakeregfile_.*' -o $@)

# Picture of the routed top
.PHONY: top-draw-routed
top-draw-routed: $(TOP_BUILD)/6_final.png

$(TOP_BUILD)/6_final.png: $(TOP_BUILD)/final/$(TOP).def scripts/draw_layout.tcl
	$(call run_top_stage,draw_routed,LAYOUT_DEF=$(TOP_BUILD)/final/$(TOP).def LAYOUT_PNG=$@ \
		LAYOUT_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(if $(SPEED_GRADE),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_TILE_VIEWS)/$(TILE).lef" \
		QT_QPA_PLATFORM=offscreen timeout 600 $(LAYOUT_VIEWER) -gui -exit scripts/draw_layout.tcl)


# Port paths after the clock tree, with the port hold cells in
.PHONY: top-port-paths
top-port-paths: $(TOP_BUILD)/3_cts.odb scripts/port_paths.tcl
	$(call run_top_stage,port_paths,$(call top_env,SS FF) PORT_STAGE=3_cts \
		PORT_REPORT=$(TOP_BUILD)/reports/port_paths_3_cts.txt $(REPORT_RUN) scripts/port_paths.tcl)
	@cat $(TOP_BUILD)/reports/port_paths_3_cts.txt
