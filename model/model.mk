# Protocol models, reference model cases and the arithmetic cross-check

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
RUMUR ?= rumur

# Sizes of the RTL package
MODEL_PACKAGE := $(MODEL_DIR)/../rtl/psr_pkg.sv
MODEL_RTL_DEPTH := $(shell sed -n 's/.*int BYPASS_DEPTH = \([0-9]*\);.*/\1/p' $(MODEL_PACKAGE))
MODEL_RTL_LOOP := $(shell sed -n 's/.*int LINK_LOOP = \([0-9]*\);.*/\1/p' $(MODEL_PACKAGE))

# Runs: source model, constants set, extra rumur options. The link runs at
# the smallest allowed depth and at the package's depth, and the lone
# sender reset at depth 2 to stay within five minutes.
MODEL_RUNS := link_both link_both_rtl link_stream link_stream_rtl \
  link_sender_reset link_receiver_reset pipe

link_both_SOURCE := psr_link
link_both_SET := CONFIG=0 BYPASS_DEPTH=4 LINK_LOOP=$(MODEL_RTL_LOOP)
link_both_rtl_SOURCE := psr_link
link_both_rtl_SET := CONFIG=0 BYPASS_DEPTH=$(MODEL_RTL_DEPTH) LINK_LOOP=$(MODEL_RTL_LOOP)
link_stream_SOURCE := psr_link
link_stream_SET := CONFIG=3 BYPASS_DEPTH=4 LINK_LOOP=$(MODEL_RTL_LOOP)
link_stream_rtl_SOURCE := psr_link
link_stream_rtl_SET := CONFIG=3 BYPASS_DEPTH=$(MODEL_RTL_DEPTH) LINK_LOOP=$(MODEL_RTL_LOOP)
link_sender_reset_SOURCE := psr_link
link_sender_reset_SET := CONFIG=1 BYPASS_DEPTH=2 LINK_LOOP=$(MODEL_RTL_LOOP)
link_receiver_reset_SOURCE := psr_link
link_receiver_reset_SET := CONFIG=2 BYPASS_DEPTH=4 LINK_LOOP=$(MODEL_RTL_LOOP)
link_receiver_reset_OPTIONS := --deadlock-detection off
pipe_SOURCE := psr_pipe
pipe_SET :=

MODEL_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: model model-run model-cases model-check-fp

# Every run is done again on each call, one after another, since each
# verifier already takes MODEL_THREADS threads.
model:
	@for run in $(MODEL_RUNS); do \
	  $(MAKE) --no-print-directory -f $(MODEL_MK) model-run RUN=$$run || exit 1; \
	done
	@cat $(addprefix $(MODEL_BUILD)/murphi/,$(addsuffix .summary,$(MODEL_RUNS)))

# A run passes only on exit 0 with the verifier's own "No error found".
# The timeout makes a run that does not finish fail.
model-run:
	@test -n "$(MODEL_RTL_DEPTH)" -a -n "$(MODEL_RTL_LOOP)" || \
	  { echo "BYPASS_DEPTH or LINK_LOOP not found in $(MODEL_PACKAGE)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/murphi
	sed -e '' $(foreach setting,$($(RUN)_SET),-e 's/^  $(word 1,$(subst =, ,$(setting))): [0-9]*;/  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));/') \
	  $(MODEL_DIR)/murphi/$($(RUN)_SOURCE).m > $(MODEL_BUILD)/murphi/$(RUN).m
	$(foreach setting,$($(RUN)_SET),grep -q '^  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));' $(MODEL_BUILD)/murphi/$(RUN).m &&) true
	$(RUMUR) --threads $(MODEL_THREADS) $($(RUN)_OPTIONS) --output $(MODEL_BUILD)/murphi/$(RUN).c $(MODEL_BUILD)/murphi/$(RUN).m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/murphi/$(RUN) $(MODEL_BUILD)/murphi/$(RUN).c -lpthread
	@cd $(MODEL_BUILD)/murphi && start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$(RUN) > $(RUN).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(RUN).log | tail -1); \
	printf '%-20s exit %s, %s s, %s\n' $(RUN) $$status $$seconds "$$states" > $(RUN).summary; \
	cat $(RUN).summary; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(RUN).log; then \
	  grep -E 'failed|not hit|deadlock|error' $(RUN).log | head -5; \
	  echo "model $(RUN) FAILED, see $(MODEL_BUILD)/murphi/$(RUN).log"; exit 1; \
	fi

# Testbench cases in tests/cases/
model-cases:
	python3 $(MODEL_DIR)/gen_cases.py

# Needs NumPy
model-check-fp:
	cd $(MODEL_DIR) && python3 check_fp.py
