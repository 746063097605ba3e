SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 4
OPENROAD ?= $(shell command -v openroad)
YOSYS ?= $(shell command -v yosys)
export FLOW_HOME THREADS
export TMPDIR := /tmp

# kit settings shared by both levels
KIT_VT ?= LVT RVT SLVT
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
KIT_SETTINGS = kit=$(FLOW_HOME)/platforms/asap7 vt=$(KIT_VT) dont_use=$(KIT_DONT_USE)
export KIT_VT KIT_DONT_USE

# Stages rerun on the content of their inputs, never on dates. A stage's
# stamp depends on FORCE, so its recipe runs every time, but the stamp file
# is rewritten only when the hash of the listed inputs and settings changes.
STAMP := scripts/stamp
stamp = @$(STAMP) $@ '$(1)' $(filter-out FORCE,$^)
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
openroad_stage = mkdir -p $(dir $(2)) && env $(3) $(OPENROAD_RUN) $(1) 2>&1 | tee $(2)

.PHONY: FORCE
FORCE:

.PHONY: help
help:
	@echo "partition: synth-chan floorplan-chan place-chan cts-chan grt-chan route-chan final-chan"
	@echo "           views-chan picture-chan routed-picture-chan signoff-chan"
	@echo "checks:    check-floorplan ci-flow ci"
	@echo "settings:  BUILD=$(BUILD) THREADS=$(THREADS) KIT_VT='$(KIT_VT)'"

# partition rpk_chan
CHAN := $(BUILD)/rpk_chan
CHAN_RTL ?= $(addprefix rtl/,rpk_pkg.sv rpk_sync.sv rpk_clkgate.sv \
  chan_axi_in.sv chan_line_asm.sv chan_encoder.sv chan_mem_wr.sv \
  chan_sts_fifo.sv chan_cpl_fifo.sv rpk_chan.sv)
CHAN_SDC_F ?= sdc/rpk_chan/func_f.sdc
CHAN_SDC_R ?= sdc/rpk_chan/func_r.sdc
CHAN_SDC_SHIFT ?= sdc/rpk_chan/shift.sdc
CHAN_SDC_SHARED = $(filter-out %/func_f.sdc %/func_r.sdc %/shift.sdc,$(wildcard $(dir $(CHAN_SDC_F))*))
CHAN_SDC = $(CHAN_SDC_F) $(CHAN_SDC_R) $(CHAN_SDC_SHARED)
CHAN_SETTINGS := flow/rpk_chan/settings.tcl
export CHAN_DIR := $(CHAN)
export CHAN_SDC_F CHAN_SDC_R CHAN_SDC_SHIFT

KIT_TCL := flow/common/kit.tcl
TIMING_TCL := flow/common/timing.tcl
SCAN_TCL := flow/common/scan.tcl

# synthesis by the stock flow, at the slow corner
CHAN_ORFS := $(CHAN)/orfs
CHAN_ORFS_RESULTS := $(CHAN_ORFS)/results/asap7/rpk_chan/base
CHAN_ORFS_REPORTS := $(CHAN_ORFS)/reports/asap7/rpk_chan/base

$(CHAN)/stamps/synth: $(CHAN_RTL) flow/rpk_chan/config.mk FORCE
	$(call stamp,$(KIT_SETTINGS))

$(CHAN)/synth.v: $(CHAN)/stamps/synth
	rm -rf $(CHAN_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/rpk_chan/config.mk \
	  WORK_HOME=$(abspath $(CHAN_ORFS)) \
	  CHAN_RTL="$(abspath $(CHAN_RTL))" \
	  CHAN_SYNTH_SDC=$(abspath $(CHAN_SDC_F)) \
	  CHAN_VT="$(KIT_VT)" \
	  DONT_USE_CELLS="$(KIT_DONT_USE)" \
	  NUM_CORES=$(THREADS) YOSYS_EXE=$(YOSYS) OPENROAD_EXE=$(OPENROAD) \
	  $(abspath $(CHAN_ORFS_RESULTS))/1_2_yosys.v
	cp $(CHAN_ORFS_REPORTS)/synth_stat.txt $(CHAN)/synth_stat.txt
	cp $(CHAN_ORFS_RESULTS)/1_2_yosys.v $@

.PHONY: synth-chan
synth-chan: $(CHAN)/synth.v

# floorplan: outline, taps and pins, then the grid, then the scan flops
$(CHAN)/stamps/floorplan: $(CHAN)/synth.v flow/rpk_chan/floorplan.tcl $(CHAN_SETTINGS) $(KIT_TCL) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(CHAN)/2_1_floorplan.odb: $(CHAN)/stamps/floorplan
	$(call openroad_stage,flow/rpk_chan/floorplan.tcl,$(CHAN)/logs/2_1_floorplan.log)

$(CHAN)/stamps/grid: $(CHAN)/2_1_floorplan.odb flow/rpk_chan/pdn.tcl $(CHAN_SETTINGS) $(KIT_TCL) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(CHAN)/2_2_grid.odb: $(CHAN)/stamps/grid
	$(call openroad_stage,flow/rpk_chan/pdn.tcl,$(CHAN)/logs/2_2_grid.log)

$(CHAN)/stamps/scan: $(CHAN)/2_2_grid.odb flow/rpk_chan/scan.tcl $(CHAN_SETTINGS) $(KIT_TCL) $(SCAN_TCL) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(CHAN)/2_floorplan.odb: $(CHAN)/stamps/scan
	$(call openroad_stage,flow/rpk_chan/scan.tcl,$(CHAN)/logs/2_3_scan.log)

.PHONY: floorplan-chan
floorplan-chan: $(CHAN)/2_floorplan.odb

# placement, then its timing at SS in each functional mode
$(CHAN)/stamps/place: $(CHAN)/2_floorplan.odb flow/rpk_chan/place.tcl $(CHAN_SETTINGS) \
  $(KIT_TCL) $(TIMING_TCL) $(SCAN_TCL) $(CHAN_SDC) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(CHAN)/3_place.odb: $(CHAN)/stamps/place
	$(call openroad_stage,flow/rpk_chan/place.tcl,$(CHAN)/logs/3_place.log)

$(CHAN)/stamps/report_%: $(CHAN)/3_place.odb flow/rpk_chan/report.tcl $(CHAN_SETTINGS) \
  $(KIT_TCL) $(TIMING_TCL) $(CHAN_SDC) FORCE
	$(call stamp,$(KIT_SETTINGS) $*)

$(CHAN)/reports/place_%.rpt: $(CHAN)/stamps/report_%
	mkdir -p $(CHAN)/reports
	$(call openroad_stage,flow/rpk_chan/report.tcl,$(CHAN)/logs/3_report_$*.log,MODE=$*)

.PHONY: place-chan
place-chan: $(CHAN)/reports/place_func_f.rpt $(CHAN)/reports/place_func_r.rpt
	@grep -H "worst setup slack" $^

# clock trees, then timing repair at both corners on the trees
CLOCK_TCL := flow/common/clock.tcl

$(CHAN)/stamps/cts: $(CHAN)/3_place.odb flow/rpk_chan/cts.tcl $(CHAN_SETTINGS) \
  $(KIT_TCL) $(TIMING_TCL) $(CLOCK_TCL) $(CHAN_SDC) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(CHAN)/4_1_cts.odb: $(CHAN)/stamps/cts
	$(call openroad_stage,flow/rpk_chan/cts.tcl,$(CHAN)/logs/4_1_cts.log)

# hold in shift, whose constraints the session above can't hold as well
$(CHAN)/stamps/cts_shift: $(CHAN)/4_1_cts.odb flow/rpk_chan/cts_shift.tcl $(CHAN_SETTINGS) \
  $(KIT_TCL) $(TIMING_TCL) $(CHAN_SDC_SHIFT) $(CHAN_SDC_SHARED) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(CHAN)/4_cts.odb: $(CHAN)/stamps/cts_shift
	$(call openroad_stage,flow/rpk_chan/cts_shift.tcl,$(CHAN)/logs/4_2_cts_shift.log)

.PHONY: cts-chan
cts-chan: $(CHAN)/4_cts.odb
	@cat $(CHAN)/reports/cts_tree.rpt $(CHAN)/reports/cts_timing.rpt $(CHAN)/reports/cts_shift_timing.rpt

# global route and repair on its wires, then detailed route and fill
$(CHAN)/stamps/grt: $(CHAN)/4_cts.odb flow/rpk_chan/grt.tcl $(CHAN_SETTINGS) \
  $(KIT_TCL) $(TIMING_TCL) $(CLOCK_TCL) $(CHAN_SDC) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(CHAN)/5_1_grt.odb: $(CHAN)/stamps/grt
	$(call openroad_stage,flow/rpk_chan/grt.tcl,$(CHAN)/logs/5_1_grt.log)

.PHONY: grt-chan
grt-chan: $(CHAN)/5_1_grt.odb
	@cat $(CHAN)/reports/grt_tree.rpt $(CHAN)/reports/grt_timing.rpt

$(CHAN)/stamps/route: $(CHAN)/5_1_grt.odb flow/rpk_chan/route.tcl $(CHAN_SETTINGS) $(KIT_TCL) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(CHAN)/5_route.odb: $(CHAN)/stamps/route
	$(call openroad_stage,flow/rpk_chan/route.tcl,$(CHAN)/logs/5_2_route.log)

.PHONY: route-chan
route-chan: $(CHAN)/5_route.odb

# final database, netlist and parasitics, then the timing of each mode
CHAN_MODES := func_f func_r shift

$(CHAN)/stamps/final: $(CHAN)/5_route.odb flow/rpk_chan/final.tcl $(CHAN_SETTINGS) \
  $(KIT_TCL) $(TIMING_TCL) $(CLOCK_TCL) $(CHAN_SDC) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(CHAN)/final.odb: $(CHAN)/stamps/final
	$(call openroad_stage,flow/rpk_chan/final.tcl,$(CHAN)/logs/6_final.log)

$(CHAN)/stamps/final_%: $(CHAN)/final.odb flow/rpk_chan/final_report.tcl $(CHAN_SETTINGS) \
  $(KIT_TCL) $(TIMING_TCL) $(CLOCK_TCL) $(CHAN_SDC) $(CHAN_SDC_SHIFT) FORCE
	$(call stamp,$(KIT_SETTINGS) $*)

$(CHAN)/reports/final_%.rpt: $(CHAN)/stamps/final_%
	$(call openroad_stage,flow/rpk_chan/final_report.tcl,$(CHAN)/logs/6_report_$*.log,MODE=$*)

# The stream takes the kit's cells as instances. KLayout reads the LEFs from
# the DEF's folder, so the technology file names them from there.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(KIT_VT),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)
KIT_GDS = $(foreach vt,$(KIT_VT),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)
KLAYOUT ?= klayout

$(CHAN)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	mkdir -p $(CHAN)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) --reference-dir $(CHAN)

$(CHAN)/final.gds: $(CHAN)/final.odb $(CHAN)/klayout.lyt
	$(KLAYOUT) -zz -rd design_name=rpk_chan -rd in_def=$(CHAN)/final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(CHAN)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(CHAN)/logs/6_gds.log

.PHONY: final-chan
final-chan: $(CHAN)/final.gds $(foreach mode,$(CHAN_MODES),$(CHAN)/reports/final_$(mode).rpt) views-chan
	@cat $(CHAN)/reports/final_tree.rpt $(foreach mode,$(CHAN_MODES),$(CHAN)/reports/final_$(mode).rpt) | grep corner

# abstract and timing views for the top, one corner a session, from the
# final database unless an earlier one is named for an early top
CHAN_VIEW_SOURCE ?= final

$(CHAN)/stamps/abstract: $(CHAN)/$(CHAN_VIEW_SOURCE).odb flow/rpk_chan/abstract.tcl $(CHAN_SETTINGS) $(KIT_TCL) FORCE
	$(call stamp,$(KIT_SETTINGS) $(CHAN_VIEW_SOURCE))

$(CHAN)/views/rpk_chan.lef: $(CHAN)/stamps/abstract
	$(call openroad_stage,flow/rpk_chan/abstract.tcl,$(CHAN)/logs/7_abstract.log,SOURCE=$(CHAN_VIEW_SOURCE))

$(CHAN)/stamps/view_%: $(CHAN)/$(CHAN_VIEW_SOURCE).odb flow/rpk_chan/views.tcl $(CHAN_SETTINGS) \
  $(KIT_TCL) $(TIMING_TCL) $(CHAN_SDC) FORCE
	$(call stamp,$(KIT_SETTINGS) $(CHAN_VIEW_SOURCE) $*)

$(CHAN)/views/rpk_chan_%.lib: $(CHAN)/stamps/view_%
	$(call openroad_stage,flow/rpk_chan/views.tcl,$(CHAN)/logs/7_view_$*.log,CORNER=$* SOURCE=$(CHAN_VIEW_SOURCE))

.PHONY: views-chan
views-chan: $(CHAN)/views/rpk_chan.lef $(addprefix $(CHAN)/views/rpk_chan_,slow.lib typical.lib fast.lib)

# pictures of the placed and the routed partition
$(CHAN)/stamps/picture_placed: $(CHAN)/3_place.odb flow/rpk_chan/picture.tcl $(KIT_TCL) flow/common/picture.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) placed)

# the routed picture is kept small for the README
CHAN_ROUTED_WIDTH := 320

$(CHAN)/stamps/picture_routed: $(CHAN)/final.odb flow/rpk_chan/picture.tcl $(KIT_TCL) flow/common/picture.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) routed $(CHAN_ROUTED_WIDTH))

$(CHAN)/rpk_chan_placed.png: $(CHAN)/stamps/picture_placed
	$(call openroad_stage,flow/rpk_chan/picture.tcl,$(CHAN)/logs/4_picture.log,QT_QPA_PLATFORM=offscreen SOURCE=3_place NAME=placed WIDTH=640)

$(CHAN)/rpk_chan_routed.png: $(CHAN)/stamps/picture_routed
	$(call openroad_stage,flow/rpk_chan/picture.tcl,$(CHAN)/logs/7_picture.log,QT_QPA_PLATFORM=offscreen SOURCE=final NAME=routed WIDTH=$(CHAN_ROUTED_WIDTH))

.PHONY: picture-chan
picture-chan: $(CHAN)/rpk_chan_placed.png
	cp $< runs/rpk_chan_placed.png

.PHONY: routed-picture-chan
routed-picture-chan: $(CHAN)/rpk_chan_routed.png
	cp $< runs/rpk_chan_routed.png

# sign-off of the routed partition, which takes many minutes
.PHONY: signoff-chan
signoff-chan: final-chan
	$(SIGNOFF) run signoff/rpk_chan.toml -j $(THREADS) --out $(BUILD)/signoff_chan

# floorplan and scan targets on the placed partition
CHAN_CHECK_DB ?= $(CHAN)/3_place.odb

.PHONY: check-floorplan
check-floorplan: $(CHAN_CHECK_DB)
	$(call openroad_stage,tests/flow/check_floorplan.tcl,$(CHAN)/logs/check_floorplan.log,CHECK_DB=$(CHAN_CHECK_DB))

# the partition's part of CI: synthesis and placement, each functional
# mode's constraints checked on the placed partition, then the floorplan check
.PHONY: ci-flow
ci-flow: place-chan check-floorplan

.PHONY: clean-chan
clean-chan:
	rm -rf $(CHAN)

-include mk/model.mk
-include flow/rpk_top/rules.mk
-include mk/checks.mk
-include mk/layout.mk
-include mk/handoff.mk
-include mk/scan.mk
-include mk/flat.mk
-include mk/eco.mk
-include mk/eco_checks.mk
-include mk/eco_checks_layout.mk

# documents and run records: every reStructuredText file parses without a
# warning and every CSV row has its header's fields; the cases under
# tests/cases/docs must fail it
DOC_FILES = $(wildcard doc/*.rst runs/*.rst runs/*.csv)
DOC_BAD_CASES = $(wildcard tests/cases/docs/*)
DOCS_PYTHON ?= python3

.PHONY: check-docs
check-docs:
	$(DOCS_PYTHON) tests/docs/check_docs.py $(DOC_FILES)
	@for case in $(DOC_BAD_CASES); do \
	  if $(DOCS_PYTHON) tests/docs/check_docs.py $$case > /dev/null; then \
	    echo "check-docs: $$case passed, and it must fail"; exit 1; \
	  fi; \
	  echo "check-docs: $$case fails, as it must"; \
	done
	@[ -n "$(DOC_BAD_CASES)" ] || { echo "check-docs: no bad case found"; exit 1; }

# CI of a landing: signoff's function checks on both levels, the partition
# through placement with its floorplan check, the top's synthesis, and
# signoff's early run on each level
SIGNOFF ?= signoff

.PHONY: ci
ci:
	scripts/ci.sh
