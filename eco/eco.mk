# A functional ECO on the released top, named by ECO (make eco-final ECO=name)
# A change after release is a patch, eco/$(ECO).patch, to the sources (RTL,
# model, case generator, bench), applied to a copy under build/, so that the
# release's own sources and layouts stay as they are. It also needs:
#   eco/$(ECO).registers         registers whose next state the patch changes,
#                                by their RTL names, one per line
#   signoff/$(TOP)_$(ECO).toml   its sign-off configuration, with [frozen]
# and the layout change in one of two forms:
#   metal only, on the final layout with its fill: eco/$(ECO).nets (the nets
#   that the change joins, by query), eco/$(ECO).edits (the spare pins and
#   their nets), flow/$(TOP)/eco_$(ECO).tcl and eco_$(ECO)_check.tcl
#   new cells, on the routed layout: flow/$(TOP)/eco_$(ECO).tcl, the edits
#   script of the flow's ECO stage, which imports the changed cones
# Release 1.1 was made the second way (eco/order_rows.patch at its own commit),
# and its patch is in the sources since. Release 1.3 was made the first way
# (eco/west_order.patch, kept as its record) on release 1.2's final top, and
# its patch is in the sources since release 1.4, so it no longer applies here:
# release 1.3 is built from its own commit a8ea3ce. No ECO is set by default.

ECO ?=
ifneq ($(ECO),)
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_LOGS := $(ECO_BUILD)/logs
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCH := eco/$(ECO).patch
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SOURCES := $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.sv tests/cases/*) design.json

# Registers whose next state the patch changes, by their RTL names
ECO_REGISTERS := $(shell cat eco/$(ECO).registers)
# Cells marked in the pictures besides the stage's eco_* cells, and the
# neighbourhood drawn
ECO_HIGHLIGHT ?= $(ECO_REGISTERS:%=%*)
ECO_MARKED ?= eco_* $(ECO_HIGHLIGHT)
ECO_AREA ?= 0 0 352.944 264.060

eco_env = FLOW_LEVEL=$(TOP) FLOW_DESIGN=$(TOP) FLOW_BUILD=$(ECO_BUILD) FLOW_CORNER="$(1)" \
	FLOW_RTL="$(ECO_RTL)" TILE_VIEWS=$(TOP_TILE_VIEWS)

define run_eco_stage
	@mkdir -p $(ECO_LOGS)
	@echo "$(ECO) $(1): log in $(ECO_LOGS)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(ECO_LOGS)/$(1).log 2>&1; then \
		echo "$(ECO) $(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -40 $(ECO_LOGS)/$(1).log; echo "$(ECO) $(1): failed"; exit 1; \
	fi
endef

.PHONY: eco-src eco-synth eco-cone eco-layout eco-final

# Patched copy of the sources. The patched generator makes the copy's cases
# again, since a change of function changes the expected registers.
eco-src: $(ECO_SRC)/applied

$(ECO_STAMPS)/src: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(content_stamp)

$(ECO_SRC)/applied: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_BUILD)/cases.log
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $(ECO_BUILD)/design.json
	touch $@

# Synthesis of the patched RTL with the release's settings
eco-synth: $(ECO_BUILD)/synth/$(TOP).v

$(ECO_STAMPS)/synth: $(ECO_SRC)/applied $(ECO_RTL) $(TOP_SDC) $(TOP_SETUP) $(TOP_MACROS) $(TOOL_FILES) FORCE
	$(content_stamp)

$(ECO_BUILD)/synth/$(TOP).v: $(ECO_STAMPS)/synth
	$(call run_eco_stage,synth,$(call eco_env,SS) $(SYNTH_RUN))

ifneq ($(wildcard eco/$(ECO).edits),)
ECO_METAL := 1
ECO_START_DEF := $(TOP_BUILD)/final/$(TOP).def
ECO_SPARES := $(sort $(filter $(TOP_SPARE_PREFIX)%,$(foreach line,$(shell sed -e 's/\#.*//' eco/$(ECO).edits),$(firstword $(subst /, ,$(line))))))
ECO_HIGHLIGHT := $(ECO_SPARES)
ECO_MARKED := $(ECO_SPARES)
ECO_AREA := 130 105 230 180

# Nets that the change joins, found by function in the release's final
# netlist, and the edit list with the nearest copy of each
.PHONY: eco-nets
eco-nets: $(ECO_BUILD)/eco/edits.tsv

$(ECO_BUILD)/eco/nets.tsv: $(TOP_BUILD)/final/$(TOP).v $(ECO_START_DEF) eco/$(ECO).nets scripts/eco_nets.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_nets.py --netlist $(TOP_BUILD)/final/$(TOP).v --top $(TOP) \
		$(foreach kind,AO INVBUF OA SIMPLE,--liberty $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_RVT_SS_nldm_2*.lib.gz)) \
		--queries eco/$(ECO).nets --def $(ECO_START_DEF) --out $@ > $(ECO_BUILD)/eco/nets.log || { cat $(ECO_BUILD)/eco/nets.log; exit 1; }

$(ECO_BUILD)/eco/edits.tsv: $(ECO_BUILD)/eco/nets.tsv eco/$(ECO).edits scripts/eco_edits.py
	python3 scripts/eco_edits.py --edits eco/$(ECO).edits --nets $< --def $(ECO_START_DEF) --out $@

$(ECO_BUILD)/views/fakeregfile_128x64_FF.lib: $(TOP_BANK_FF)
	@mkdir -p $(dir $@)
	cp $< $@

# The ECO stage: edits and scratch routing, the splice of the new wires into
# the edited layout, and its checks, which stop on any fault
eco-layout: $(ECO_BUILD)/5_1_eco.odb

$(ECO_STAMPS)/eco: $(ECO_START_DEF) $(ECO_BUILD)/eco/edits.tsv $(ECO_BUILD)/views/fakeregfile_128x64_FF.lib $(TOP_SDC) $(TOP_SETUP) \
		$(TOP_MACROS) flow/$(TOP)/eco_$(ECO).tcl flow/$(TOP)/eco_$(ECO)_check.tcl flow/lib/eco_spares.tcl scripts/eco_splice.py \
		$(wildcard $(FLOW_HOOKS)/metal_eco*.tcl) FORCE
	$(content_stamp)

$(ECO_BUILD)/5_1_eco.odb: $(ECO_STAMPS)/eco
	$(call run_eco_stage,eco_route,$(call eco_env,SS) ECO_START_DEF=$(ECO_START_DEF) ECO_EDIT_LIST=$(ECO_BUILD)/eco/edits.tsv \
		$(PNR_RUN) flow/$(TOP)/eco_$(ECO).tcl)
	$(call run_eco_stage,eco_splice,python3 scripts/eco_splice.py --edited $(ECO_BUILD)/eco/edited.def \
		--scratch $(ECO_BUILD)/eco/scratch.def --edits $(ECO_BUILD)/reports/5_1_eco_edits.txt \
		--branches $(ECO_BUILD)/eco/branches.tsv --out $(ECO_BUILD)/eco/eco.def)
	$(call run_eco_stage,eco_check,$(call eco_env,SS FF) ECO_EDIT_LIST=$(ECO_BUILD)/eco/edits.tsv \
		$(PNR_RUN) flow/$(TOP)/eco_$(ECO)_check.tcl)

# Spare cells of the changed top: the used ones off their ties, the rest as
# the release left them
.PHONY: eco-check-spares
eco-check-spares: $(ECO_BUILD)/final/$(TOP).def
	python3 scripts/spare_cells.py --def $(ECO_BUILD)/final/$(TOP).def --placed $(TOP_BUILD)/2_place.def \
		--setup flow/$(TOP)/setup.tcl --lef $(PLATFORM_DIR)/lef --used eco/$(ECO).edits

# Masks that the change makes again: the layers in which the two GDS files
# differ must be among the planned ones
ECO_LAYERS := M1,M2,M3,M4,V1,V2,V3

.PHONY: eco-gds-layers
eco-gds-layers: $(ECO_BUILD)/final/$(TOP).gds $(TOP_BUILD)/final/$(TOP).gds scripts/gds_layers.py
	python3 scripts/gds_layers.py $(TOP_BUILD)/final/$(TOP).gds $(ECO_BUILD)/final/$(TOP).gds \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --allowed $(ECO_LAYERS) --out $(ECO_BUILD)/reports/gds_layers.tsv

else
# Edit list: the changed registers' cones in the new netlist
eco-cone: $(ECO_BUILD)/eco/cone.tcl

$(ECO_BUILD)/eco/cone.tcl: $(ECO_BUILD)/synth/$(TOP).v $(TOP_BUILD)/synth/$(TOP).v scripts/eco_cone.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_cone.py --netlist $(ECO_BUILD)/synth/$(TOP).v --registers $(ECO_BUILD)/synth/$(TOP).registers.tsv \
		--old-registers $(TOP_BUILD)/synth/$(TOP).registers.tsv --top $(TOP) \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		--lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --lef $(TOP_TILE_VIEWS)/$(TILE).lef \
		--changed $(ECO_REGISTERS) --out $@ > $(ECO_BUILD)/eco/cone.txt
	@cat $(ECO_BUILD)/eco/cone.txt

# The release's routed top, taken as the ECO's start
$(ECO_BUILD)/5_route.odb: $(TOP_BUILD)/5_route.odb
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_BUILD)/views/fakeregfile_128x64_FF.lib: $(TOP_BANK_FF)
	@mkdir -p $(dir $@)
	cp $< $@

# ECO stage of the flow, with the top's edits script
eco-layout: $(ECO_BUILD)/5_1_eco.odb

$(ECO_STAMPS)/eco: $(ECO_BUILD)/5_route.odb $(ECO_BUILD)/eco/cone.tcl $(ECO_BUILD)/views/fakeregfile_128x64_FF.lib $(TOP_SDC) $(TOP_SETUP) \
		$(TOP_MACROS) flow/lib/eco.tcl flow/lib/eco_cone.tcl flow/$(TOP)/eco_$(ECO).tcl $(wildcard $(FLOW_HOOKS)/eco.tcl) FORCE
	$(content_stamp)

$(ECO_BUILD)/5_1_eco.odb: $(ECO_STAMPS)/eco
	$(call run_eco_stage,eco,$(call eco_env,SS FF) ECO_EDITS=flow/$(TOP)/eco_$(ECO).tcl ECO_CONE=$(ECO_BUILD)/eco/cone.tcl \
		$(PNR_RUN) flow/lib/eco.tcl)

endif

# Fill, final files and GDS, as for the release
eco-final: $(ECO_BUILD)/final/$(TOP).gds

$(ECO_STAMPS)/final: $(ECO_BUILD)/5_1_eco.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_MACROS) \
		flow/$(TOP)/final.tcl flow/$(TOP)/clock_report.tcl $(wildcard $(FLOW_HOOKS)/final.tcl) FORCE
	$(content_stamp)

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/final
	$(call run_eco_stage,final,$(call eco_env,SS FF) $(PNR_RUN) flow/$(TOP)/final.tcl)

$(ECO_BUILD)/final/$(TOP).def: $(ECO_BUILD)/6_final.odb ;

$(ECO_STAMPS)/gds: $(ECO_BUILD)/final/$(TOP).def $(TOP_TILE_GDS) $(TOP_TILE_VIEWS)/$(TILE).lef flow/lib/stream_gds.py FORCE
	$(content_stamp)

$(ECO_BUILD)/final/$(TOP).gds: $(ECO_STAMPS)/gds
	$(call run_eco_stage,gds,python3 flow/lib/stream_gds.py --def $(ECO_BUILD)/final/$(TOP).def --top $(TOP) \
		--platform $(PLATFORM_DIR) --macro-lef $(TOP_TILE_VIEWS)/$(TILE).lef \
		--macro-lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --macro-gds $(TOP_TILE_GDS) \
		--allow-empty 'fakeregfile_.*' -o $@)

# The project's own checks on the changed top
# They take the ECO's sign-off folder, as the release's take psr_top's, and the
# tile of release 1.0.
ECO_SIGNOFF := build/signoff/$(TOP)_$(ECO)
ECO_CONFIG := signoff/$(TOP)_$(ECO).toml

.PHONY: eco-except eco-reports eco-scan-shift eco-xcheck eco-check-floorplan eco-checks

eco-except: $(ECO_BUILD)/5_1_eco.odb
	python3 scripts/eco_except.py --edits $(ECO_BUILD)/reports/5_1_eco_edits.txt --config $(ECO_CONFIG)

eco-reports:
	$(MAKE) --no-print-directory -k reports REPORT_LAYOUT=final REPORTS=build/reports/$(ECO) \
		REPORT_TOP_DEF=$(ECO_BUILD)/final/$(TOP).def REPORT_TOP_SIGNOFF=$(ECO_SIGNOFF)

eco-scan-shift: $(ECO_BUILD)/final/$(TOP).def $(SCAN_TILE_NETLIST)
	@echo "scan-shift $(TOP) with the ECO: $(ECO_BUILD)/final/$(TOP).v with $(SCAN_TILE_NETLIST)"
	@SIM_RUN="$(SIM_RUN)" scripts/scan_shift/run.sh $(DFT_BUILD)/scan_shift/$(TOP)_$(ECO) $(DFT_SEED) \
		--top $(TOP) --netlist $(ECO_BUILD)/final/$(TOP).v --netlist $(SCAN_TILE_NETLIST) \
		--model tb/models/fakeregfile_128x64.sv --design $(ECO_BUILD)/design.json --spare '$(TOP_SPARE_PREFIX)*' \
		$(call scan_options,$(TOP))

eco-xcheck: $(ECO_SRC)/applied
	@echo "xcheck $(TOP): patched RTL of $(ECO_SRC)"
	@SIM_RUN="$(SIM_RUN)" scripts/xcheck/run.sh $(DFT_BUILD)/xcheck_$(ECO) $(DFT_SEED) $(ECO_SRC)

eco-check-floorplan: $(ECO_BUILD)/final/$(TOP).def
	python3 scripts/check_floorplan.py --level top --def $(ECO_BUILD)/final/$(TOP).def --setup flow/$(TOP)/setup.tcl \
		--lef $(PLATFORM_DIR)/lef --lef $(TOP_TILE_VIEWS)/$(TILE).lef --tile-def $(TILE_BUILD)/2_place.def

# Hand-off views of the changed top, in a folder of their own
ECO_HANDOFF := build/handoff_$(ECO)

$(eval $(call handoff_level,$(TOP),$(ECO_BUILD),run_eco_stage,eco_env,$(ECO_BUILD)/abstract,$(ECO_HANDOFF)))

$(ECO_STAMPS)/abstract: $(ECO_BUILD)/6_final.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_MACROS) flow/lib/abstract.tcl FORCE
	$(content_stamp)

$(ECO_BUILD)/abstract/$(TOP).lef $(ECO_BUILD)/abstract/$(TOP)_SS.lib &: $(ECO_STAMPS)/abstract
	$(call run_eco_stage,abstract_SS,$(call eco_env,SS) VIEW_STAGE=6_final $(PNR_VIEW_RUN) flow/lib/abstract.tcl)

$(ECO_BUILD)/abstract/$(TOP)_FF.lib: $(ECO_STAMPS)/abstract
	$(call run_eco_stage,abstract_FF,$(call eco_env,FF) VIEW_STAGE=6_final $(PNR_VIEW_RUN) flow/lib/abstract.tcl)

$(ECO_BUILD)/final/bumps.tsv: $(ECO_BUILD)/6_final.odb ;

$(ECO_HANDOFF)/$(TOP)/$(TOP).bumps.tsv: $(ECO_BUILD)/final/bumps.tsv $(HANDOFF_COMMIT)
	@mkdir -p $(dir $@)
	cp $< $@

ECO_HANDOFF_FILES := $(addprefix $(ECO_HANDOFF)/$(TOP)/$(TOP), \
	.gds .lef .v .lvs.v _SS.spef _FF.spef _SS.lib _FF.lib .func.sdc .shift.sdc .bumps.tsv)
ECO_HANDOFF_EXTRA := $(TOP)/$(TOP).bumps.tsv

# A metal change's spare list marks each spare used or free
ifdef ECO_METAL
ECO_HANDOFF_FILES += $(ECO_HANDOFF)/$(TOP)/$(TOP).spares.tsv
ECO_HANDOFF_EXTRA += $(TOP)/$(TOP).spares.tsv

$(ECO_HANDOFF)/$(TOP)/$(TOP).spares.tsv: $(ECO_BUILD)/final/$(TOP).def $(TOP_BUILD)/2_place.def eco/$(ECO).edits \
		scripts/spare_cells.py $(HANDOFF_COMMIT)
	@mkdir -p $(dir $@)
	python3 scripts/spare_cells.py --def $(ECO_BUILD)/final/$(TOP).def --placed $(TOP_BUILD)/2_place.def \
		--setup flow/$(TOP)/setup.tcl --lef $(PLATFORM_DIR)/lef --used eco/$(ECO).edits -o $@
endif

# The pins and the bumps stay the release's, so its LEF and bump list must
# equal the release's.
.PHONY: eco-handoff-views
eco-handoff-views: $(ECO_HANDOFF)/MANIFEST.tsv
	cmp $(ECO_HANDOFF)/$(TOP)/$(TOP).lef $(HANDOFF)/$(TOP)/$(TOP).lef
	cmp $(ECO_HANDOFF)/$(TOP)/$(TOP).bumps.tsv $(HANDOFF)/$(TOP)/$(TOP).bumps.tsv
	@echo "eco-handoff-views: LEF and bump list equal the release's"

$(ECO_HANDOFF)/MANIFEST.tsv: $(ECO_HANDOFF_FILES) flow/handoff/manifest.py $(HANDOFF_COMMIT) FORCE
	python3 flow/handoff/manifest.py --root $(ECO_HANDOFF) --commit "$$(cat $(HANDOFF_COMMIT))" \
		--level $(TOP) $(addprefix --extra ,$(ECO_HANDOFF_EXTRA)) -o $@

# Pictures of the changed top with the ECO's cells marked: the whole die, and
# the patch's neighbourhood (ECO_AREA, in um: x0 y0 x1 y1). Marking needs the viewer's window, which the
# offscreen platform gives without a display.
ECO_DRAW = LAYOUT_DEF=$(ECO_BUILD)/final/$(TOP).def \
	LAYOUT_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_TILE_VIEWS)/$(TILE).lef" \
	LAYOUT_HIGHLIGHT="$(ECO_MARKED)" QT_QPA_PLATFORM=offscreen

.PHONY: eco-draw
eco-draw: $(ECO_BUILD)/6_final.png $(ECO_BUILD)/6_final_patch.png

$(ECO_BUILD)/6_final.png: $(ECO_BUILD)/final/$(TOP).def scripts/draw_layout.tcl
	@rm -f $@
	$(call run_eco_stage,draw,$(ECO_DRAW) LAYOUT_PNG=$@ timeout 600 $(LAYOUT_VIEWER) -gui -exit scripts/draw_layout.tcl)
	@test -s $@ || { echo "$@ was not drawn"; exit 1; }

$(ECO_BUILD)/6_final_patch.png: $(ECO_BUILD)/final/$(TOP).def scripts/draw_layout.tcl
	@rm -f $@
	$(call run_eco_stage,draw_patch,$(ECO_DRAW) LAYOUT_AREA="$(ECO_AREA)" LAYOUT_PNG=$@ \
		timeout 600 $(LAYOUT_VIEWER) -gui -exit scripts/draw_layout.tcl)
	@test -s $@ || { echo "$@ was not drawn"; exit 1; }

else

.PHONY: eco-src eco-synth eco-cone eco-layout eco-final eco-except eco-reports eco-draw
eco-src eco-synth eco-cone eco-layout eco-final eco-except eco-reports eco-draw:
	@echo "name the change: make $@ ECO=name, with eco/name.patch (see eco/eco.mk)"; exit 1

endif
