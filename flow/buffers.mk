# Buffers and delay cells that the top's layout added, by class, from its final DEF.
# The target reads the layouts that stand in the build folder and builds none.

BUFFER_REPORT_RUN ?= openroad -python -no_splash -exit
BUFFER_STAGES := 2_1_global_place 2_2_scan 2_3_repair_design 2_place 3_1_tree 3_cts 4_global_route 5_route
BUFFER_TABLE ?= doc/psr_top_buffers.rst
# Most buffers of a class on the final top (specification, Buffers added by
# the layout); 'repeaters' counts the non-port buffers of the wire classes.
# A class over its limit passes only while signoff/pending holds it open.
BUFFER_LIMITS ?= hold, input ports=2171;hold, elsewhere=85;repeaters=3800

.PHONY: top-buffer-classes
top-buffer-classes: scripts/buffer_classes.py
	$(BUFFER_REPORT_RUN) scripts/buffer_classes.py --def $(TOP_BUILD)/final/$(TOP).def \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		--lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --lef $(TOP_TILE_VIEWS)/$(TILE).lef \
		--netlist $(TOP_BUILD)/synth/$(TOP).v \
		--liberty $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
		--liberty $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
		--rc $(PLATFORM_DIR)/setRC.tcl \
		$(foreach stage,$(BUFFER_STAGES),--stage $(stage)=$(TOP_BUILD)/$(stage).def) \
		--command "make top-buffer-classes$(if $(filter-out doc/psr_top_buffers.rst,$(BUFFER_TABLE)), BUFFER_TABLE=$(BUFFER_TABLE))" --list $(TOP_BUILD)/reports/buffers.tsv -o $(BUFFER_TABLE) \
		--limits "$(BUFFER_LIMITS)" --pending signoff/pending

# Power of the top's own cells by buffer class, from the top's sign-off power
# run and the buffer list of the same layout; POWER_CLASSES_BEFORE adds the
# columns of another layout as --power NAME=TSV --buffers NAME=TSV.
POWER_CLASSES_BEFORE ?=
.PHONY: power-classes
power-classes:
	python3 scripts/power_by_class.py $(POWER_CLASSES_BEFORE) --power "this=build/signoff/$(TOP)$(GRADE_SUFFIX)/power/instances.tsv" \
		--buffers "this=$(TOP_BUILD)/reports/buffers.tsv"
