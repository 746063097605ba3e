# project simulation checks

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
CHECKS ?= $(BUILD)/checks

# the kit's own cell models; the flow's dff.v and empty.v stand-ins redefine
# some of them for Verilator and are left out
CHECKS_KIT_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
CHECKS_MACRO_MODEL := sim/fakeregfile_64x64.v

# the design description that names the rtl and the bench, and the four-state bench
CHECKS_DESIGN ?= design.json
XPROP_BENCH ?= tests/xprop/xprop_tb.sv

design_field = $(shell python3 -c 'import json; value = json.load(open("$(CHECKS_DESIGN)"))$(1); print(" ".join(value) if isinstance(value, list) else value)')

# a file named in CHECKS_REPLACE stands in for the design or bench file of the
# same name, to try a check on a broken copy
CHECKS_REPLACE ?=
checks_swap = $(foreach file,$(1),$(or $(filter %/$(notdir $(file)),$(CHECKS_REPLACE)),$(file)))

CHECKS_DESIGN_FILES = $(call checks_swap,$(call design_field,["files"]))
CHECKS_BENCH_FILES = $(call checks_swap,$(call design_field,["bench"]["files"]))
CHECKS_BENCH_TOP = $(call design_field,["bench"]["top"])
CHECKS_BENCH_PLUSARGS = $(call design_field,["bench"]["plusargs"])

CHECKS_ENV = KIT_CELLS="$(CHECKS_KIT_CELLS)" MACRO_MODEL="$(CHECKS_MACRO_MODEL)" \
  DESIGN_FILES="$(CHECKS_DESIGN_FILES)" THREADS=$(THREADS)

# four-state power-up, in F and R from each seed's clock phases
XPROP_SEEDS ?= 1 2 3 4

.PHONY: check-xprop
check-xprop:
	@$(CHECKS_ENV) CHECK_DIR=$(CHECKS)/xprop SEEDS="$(XPROP_SEEDS)" BENCH=$(XPROP_BENCH) bash tests/xprop/run.sh

# F to R and back in the project bench, with the block's mux pins watched too
RATE_SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: check-rate
check-rate:
	@$(CHECKS_ENV) CHECK_DIR=$(CHECKS)/rate SEEDS="$(RATE_SEEDS)" BENCH_TOP="$(CHECKS_BENCH_TOP)" \
	  BENCH_FILES="$(CHECKS_BENCH_FILES)" BENCH_PLUSARGS="$(CHECKS_BENCH_PLUSARGS)" bash tests/rate/run.sh

# release latency of head lines, each run as rate:seed:load percent
LATENCY_RUNS ?= 0:1:35 0:2:60 1:3:35 1:4:60

.PHONY: check-latency
check-latency:
	@$(CHECKS_ENV) CHECK_DIR=$(CHECKS)/latency RUNS="$(LATENCY_RUNS)" bash tests/latency/run.sh

# release 1.1's snapshot hold across lrst_n, swept by the bench's apb_lrst run
# with a monitor bound inside top_apb
APB_SEEDS ?= 1 2 3

.PHONY: check-apb-snapshot
check-apb-snapshot:
	@$(CHECKS_ENV) CHECK_DIR=$(CHECKS)/apb SEEDS="$(APB_SEEDS)" BENCH_TOP="$(CHECKS_BENCH_TOP)" \
	  BENCH_FILES="$(CHECKS_BENCH_FILES)" bash tests/apb/run.sh

.PHONY: checks
checks: check-xprop check-rate check-latency

# the early run's accepted failures, item by item, on known and altered reports
TOOL_CASES := tests/cases/ci

.PHONY: check-tool-misses
check-tool-misses:
	@python3 scripts/tool_misses.py rpk_top $(TOOL_CASES)/known.json $(TOOL_CASES)/pending \
	  $(TOOL_CASES)/rpk_top_ports.v > /dev/null || { echo "check-tool-misses: known.json refused, but must pass"; exit 1; }
	@echo "check-tool-misses: known.json passes, as it must"
	@for case in eased_period extra_input apb_output unread_text; do \
	  if python3 scripts/tool_misses.py rpk_top $(TOOL_CASES)/$$case.json $(TOOL_CASES)/pending \
	    $(TOOL_CASES)/rpk_top_ports.v > /dev/null; then echo "$$case: accepted, but must fail"; exit 1; fi; \
	  echo "check-tool-misses: $$case fails, as it must"; \
	done
	@if python3 scripts/tool_misses.py rpk_top $(TOOL_CASES)/known.json $(TOOL_CASES)/pending_whole \
	  $(TOOL_CASES)/rpk_top_ports.v > /dev/null; then echo "a row on the whole check: accepted, but must fail"; exit 1; fi
	@echo "check-tool-misses: a row on the whole check fails, as it must"
