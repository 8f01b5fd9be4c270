# Scan shift through the stitched chains, the fanout of the scan inputs, and the four-state reset check of the RTL
# None is part of sign-off or CI. Each prints PASS or FAIL and exits with it.

DFT_BUILD := build/dft$(GRADE_SUFFIX)
DFT_LOGS := $(DFT_BUILD)/logs
DFT_THREADS ?= 4
DFT_SEED ?= 1
# The simulator's run command, unless tools/tools.mk gives one

# Cell functions for the netlist models
DFT_LIBERTY := $(filter-out %_FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_*.lib*))

# Spare flops of the top, which stay off the chains
TOP_SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix //p' flow/$(TOP)/setup.tcl)

# Stitched netlists: a level's final netlist once it exists, else one written from its placement
SCAN_TILE_NETLIST ?= $(or $(wildcard $(TILE_BUILD)/final/$(TILE).v),$(DFT_BUILD)/netlist/$(TILE).v)
SCAN_TOP_NETLIST ?= $(or $(wildcard $(TOP_BUILD)/final/$(TOP).v),$(DFT_BUILD)/netlist/$(TOP).v)

$(DFT_BUILD)/netlist/%.v: FORCE
	@mkdir -p $(DFT_LOGS)
	@echo "netlist $*: from build/$*$(GRADE_SUFFIX)/2_place.odb, log in $(DFT_LOGS)/netlist_$*.log"
	@SCAN_DB=build/$*$(GRADE_SUFFIX)/2_place.odb SCAN_NETLIST=$@ $(PNR) -exit -no_splash -threads $(DFT_THREADS) \
		scripts/scan_shift/write_netlist.tcl > $(DFT_LOGS)/netlist_$*.log 2>&1 \
		|| { tail -20 $(DFT_LOGS)/netlist_$*.log; echo "netlist $*: failed"; exit 1; }

scan_options = $(foreach lib,$(DFT_LIBERTY),--liberty $(lib)) --sdc constraints/$(1)$(SDC_SUFFIX).shift.sdc

.PHONY: scan-shift scan-shift-tile scan-shift-top xcheck

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(SCAN_TILE_NETLIST)
	@echo "scan-shift $(TILE): $(SCAN_TILE_NETLIST)"
	@SIM_RUN="$(SIM_RUN)" scripts/scan_shift/run.sh $(DFT_BUILD)/scan_shift/$(TILE) $(DFT_SEED) \
		--top $(TILE) --netlist $(SCAN_TILE_NETLIST) --design designs/$(TILE).json $(call scan_options,$(TILE))

# Each tile instance is the tile's own stitched netlist, and each bank the macro's model.
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	@echo "scan-shift $(TOP): $(SCAN_TOP_NETLIST) with $(SCAN_TILE_NETLIST)"
	@SIM_RUN="$(SIM_RUN)" scripts/scan_shift/run.sh $(DFT_BUILD)/scan_shift/$(TOP) $(DFT_SEED) \
		--top $(TOP) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TILE_NETLIST) \
		--model tb/models/fakeregfile_128x64.sv --design design.json --spare '$(TOP_SPARE_PREFIX)*' \
		$(call scan_options,$(TOP))

# The spare cell checks on spoiled copies of the final top
.PHONY: spare-test
spare-test: $(TOP_BUILD)/final/$(TOP).def
	@SPARE_DEF=$(TOP_BUILD)/final/$(TOP).def SPARE_NETLIST=$(TOP_BUILD)/final/$(TOP).v \
	FLOORPLAN_OPTIONS="--setup flow/$(TOP)/setup.tcl --lef $(PLATFORM_DIR)/lef --lef $(TOP_TILE_VIEWS)/$(TILE).lef \
		--tile-def $(TILE_BUILD)/2_place.def" \
	SPARE_OPTIONS="--placed $(TOP_BUILD)/2_place.def --setup flow/$(TOP)/setup.tcl --lef $(PLATFORM_DIR)/lef" \
	SCAN_OPTIONS="--top $(TOP) --netlist $(SCAN_TILE_NETLIST) --model tb/models/fakeregfile_128x64.sv \
		--design design.json --spare $(TOP_SPARE_PREFIX)* --bench scripts/scan_shift/scan_shift_tb.sv \
		$(call scan_options,$(TOP))" \
	tests/spares/run.sh $(DFT_BUILD)/spare_test

# The top's RTL from design.json, with the cell and macro models of tb/models
xcheck:
	@echo "xcheck $(TOP): RTL"
	@SIM_RUN="$(SIM_RUN)" scripts/xcheck/run.sh $(DFT_BUILD)/xcheck $(DFT_SEED)

# Scan inputs of the final netlists, which must reach only SI pins of scan
# flops and tile scan inputs whose scan enable follows scan_en. The false setup
# paths from scan_in in the grade's mode func rest on this check.
SCAN_FANOUT_REPORT ?= build/reports$(GRADE_SUFFIX)/final/scan_in_fanout.txt
SCAN_FANOUT_TEST := build/scan_in_fanout_test$(GRADE_SUFFIX)
SCAN_FANOUT_TOP ?= $(TOP_BUILD)/final/$(TOP).v
SCAN_FANOUT_TILE ?= $(TILE_BUILD)/final/$(TILE).v
SCAN_FANOUT := python3 scripts/scan_in_fanout.py --lef $(PLATFORM_DIR)/lef

.PHONY: scan-in-fanout scan-in-fanout-test

scan-in-fanout:
	@mkdir -p $(dir $(SCAN_FANOUT_REPORT))
	@$(SCAN_FANOUT) --top $(SCAN_FANOUT_TOP) --tile $(SCAN_FANOUT_TILE) \
		> $(SCAN_FANOUT_REPORT) 2>&1; status=$$?; cat $(SCAN_FANOUT_REPORT); exit $$status

# The real netlists must pass, and each spoiled copy must fail with the pin
# that spoils it named. The inverted scan enables go to the first tile instance
# and the first tile flop that the real run lists as reached.
SCAN_FANOUT_INVERTER := INVx1_ASAP7_75t_R spoiled_inverter (.A(scan_en), .Y(spoiled_scan_en));
first_tile_pin = awk -F '\t' '$$1 == "$(TOP)" && $$3 != "port" && $$4 ~ /^scan_in\[/ { print $$3; exit }' $(1)
first_tile_flop = awk -F '\t' '$$1 == "$(TILE)" && $$4 == "SI" { print $$3; exit }' $(1)
input_buffer_net = sed -n '/(\.A($(1)),$$/{n;s/^ *\.Y(\(.*\)));$$/\1/p;q;}' $(SCAN_FANOUT_TOP)

scan-in-fanout-test:
	@rm -rf $(SCAN_FANOUT_TEST) && mkdir -p $(SCAN_FANOUT_TEST)

# Real netlists
	@$(SCAN_FANOUT) --top $(SCAN_FANOUT_TOP) --tile $(SCAN_FANOUT_TILE) --sinks $(SCAN_FANOUT_TEST)/sinks.tsv \
		> $(SCAN_FANOUT_TEST)/real.txt 2>&1 || { cat $(SCAN_FANOUT_TEST)/real.txt; echo "real netlists: failed"; exit 1; }
	@echo "real netlists: passed, as they should"

# Spoiled copies
	@export DATA_NET=$$($(call input_buffer_net,scan_in\[2\])) LOGIC_NET=$$($(call input_buffer_net,scan_in\[5\])) \
		TILE_INSTANCE=$$($(call first_tile_pin,$(SCAN_FANOUT_TEST)/sinks.tsv)) \
		TILE_FLOP=$$($(call first_tile_flop,$(SCAN_FANOUT_TEST)/sinks.tsv)) \
		SPOILED=$(SCAN_FANOUT_TEST); \
	[ -n "$$DATA_NET" ] && [ -n "$$LOGIC_NET" ] && [ -n "$$TILE_INSTANCE" ] && [ -n "$$TILE_FLOP" ] \
		|| { echo "no input buffer on scan_in[2] or scan_in[5], or no tile pin or flop reached"; exit 1; }; \
	awk '!done && /^ SDFH/ { flop = $$2 } !done && flop != "" && /^ *\.D\(/ { \
			sub(/\.D\([^)]*\)/, ".D(" ENVIRON["DATA_NET"] ")"); print flop > (ENVIRON["SPOILED"] "/data_pin.pin"); done = 1 } \
		{ print }' $(SCAN_FANOUT_TOP) > $$SPOILED/data_pin.v; \
	awk '!done && /^ NAND2/ { gate = $$2 } !done && gate != "" && /\.A\(/ { \
			sub(/\.A\([^)]*\)/, ".A(" ENVIRON["LOGIC_NET"] ")"); print gate > (ENVIRON["SPOILED"] "/logic_input.pin"); done = 1 } \
		{ print }' $(SCAN_FANOUT_TOP) > $$SPOILED/logic_input.v; \
	spoil_enable() { awk -v pin="$$1" -v name="$$2" ' \
			/^ input scan_en;/ { print; print " wire spoiled_scan_en;"; next } \
			/^endmodule/ { print " $(SCAN_FANOUT_INVERTER)" } \
			/^ [A-Za-z]/ && $$2 == ENVIRON[name] { inside = 1 } \
			inside && index($$0, "." pin "(") { sub("\\." pin "\\([^)]*\\)", "." pin "(spoiled_scan_en)"); inside = 0 } \
			{ print }' $$3; }; \
	spoil_enable scan_en TILE_INSTANCE $(SCAN_FANOUT_TOP) > $$SPOILED/tile_enable.v; \
	spoil_enable SE TILE_FLOP $(SCAN_FANOUT_TILE) > $$SPOILED/flop_enable.v; \
	sed 's/(\.A(scan_in\[5\]),$$/(.A(),/' $(SCAN_FANOUT_TOP) > $$SPOILED/no_sink.v; \
	sed 's/^endmodule/ $(TILE) spoiled_tile (scan_en, clk);\n&/' $(SCAN_FANOUT_TOP) > $$SPOILED/unparsed.v; \
	for spoiled in data_pin logic_input tile_enable no_sink unparsed; do \
		cmp -s $$SPOILED/$$spoiled.v $(SCAN_FANOUT_TOP) && { echo "$$spoiled: copy left unchanged"; exit 1; }; \
	done; \
	cmp -s $$SPOILED/flop_enable.v $(SCAN_FANOUT_TILE) && { echo "flop_enable: copy left unchanged"; exit 1; }; \
	true

# Cases: name, netlists, exit status and the line expected
	@test=$(SCAN_FANOUT_TEST); top=$(SCAN_FANOUT_TOP); tile=$(SCAN_FANOUT_TILE); failed=0; \
	expect() { \
		$(SCAN_FANOUT) --top $$2 --tile $$3 > $$test/$$1.txt 2>&1; status=$$?; \
		if [ $$status = $$4 ] && grep -qF -- "$$5" $$test/$$1.txt; then \
			echo "$$1: exit $$status, as it should"; \
		else \
			cat $$test/$$1.txt; echo "$$1: exit $$status, not $$4 with the line: $$5"; failed=1; \
		fi; }; \
	expect data_pin $$test/data_pin.v $$tile 1 "$(TOP): scan_in[2] reaches $$(cat $$test/data_pin.pin)/D (SDFH"; \
	expect logic_input $$test/logic_input.v $$tile 1 "$(TOP): scan_in[5] reaches $$(cat $$test/logic_input.pin)/A (NAND2"; \
	expect tile_enable $$test/tile_enable.v $$tile 1 \
		"$(TOP): $$($(call first_tile_pin,$$test/sinks.tsv))/scan_en sees scan_en inverted"; \
	expect flop_enable $$top $$test/flop_enable.v 1 \
		"$(TILE): $$($(call first_tile_flop,$$test/sinks.tsv))/SE sees scan_en inverted"; \
	expect no_sink $$test/no_sink.v $$tile 1 "$(TOP): scan_in[5] reaches no sink"; \
	expect unparsed $$test/unparsed.v $$tile 2 "unparsed statement: $(TILE) spoiled_tile ( scan_en"; \
	expect missing_tile $$top $$test/missing/$(TILE).v 2 "cannot read $$test/missing/$(TILE).v"; \
	exit $$failed
