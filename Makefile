SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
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
	@echo "partition: synth-chan floorplan-chan place-chan views-chan picture-chan"
	@echo "checks:    check-floorplan ci-flow ci"
	@echo "settings:  BUILD=$(BUILD) THREADS=$(THREADS) KIT_VT='$(KIT_VT)'"

# partition rpk_chan
CHAN := $(BUILD)/rpk_chan
CHAN_RTL ?= $(addprefix rtl/,rpk_pkg.sv rpk_sync.sv rpk_clkgate.sv \
  chan_axi_in.sv chan_line_asm.sv chan_encoder.sv chan_mem_wr.sv \
  chan_sts_fifo.sv chan_cpl_fifo.sv rpk_chan.sv)
CHAN_SDC_F ?= sdc/rpk_chan/func_f.sdc
CHAN_SDC_R ?= sdc/rpk_chan/func_r.sdc
CHAN_SDC_SHARED = $(filter-out %/func_f.sdc %/func_r.sdc %/shift.sdc,$(wildcard $(dir $(CHAN_SDC_F))*))
CHAN_SDC = $(CHAN_SDC_F) $(CHAN_SDC_R) $(CHAN_SDC_SHARED)
CHAN_SETTINGS := flow/rpk_chan/settings.tcl
export CHAN_DIR := $(CHAN)
export CHAN_SDC_F CHAN_SDC_R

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

# abstract and timing views for the top, one corner a session
CHAN_ABSTRACT_SOURCE ?= 3_place

$(CHAN)/stamps/abstract: $(CHAN)/$(CHAN_ABSTRACT_SOURCE).odb flow/rpk_chan/abstract.tcl $(CHAN_SETTINGS) $(KIT_TCL) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(CHAN)/views/rpk_chan.lef: $(CHAN)/stamps/abstract
	$(call openroad_stage,flow/rpk_chan/abstract.tcl,$(CHAN)/logs/4_abstract.log,SOURCE=$(CHAN_ABSTRACT_SOURCE))

$(CHAN)/stamps/view_%: $(CHAN)/3_place.odb flow/rpk_chan/views.tcl $(CHAN_SETTINGS) \
  $(KIT_TCL) $(TIMING_TCL) $(CHAN_SDC) FORCE
	$(call stamp,$(KIT_SETTINGS) $*)

$(CHAN)/views/rpk_chan_%.lib: $(CHAN)/stamps/view_%
	$(call openroad_stage,flow/rpk_chan/views.tcl,$(CHAN)/logs/4_view_$*.log,CORNER=$*)

.PHONY: views-chan
views-chan: $(CHAN)/views/rpk_chan.lef $(addprefix $(CHAN)/views/rpk_chan_,slow.lib typical.lib fast.lib)

# picture of the placed partition
$(CHAN)/stamps/picture: $(CHAN)/3_place.odb flow/rpk_chan/picture.tcl $(KIT_TCL) flow/common/picture.tcl FORCE
	$(call stamp,$(KIT_SETTINGS))

$(CHAN)/rpk_chan_placed.png: $(CHAN)/stamps/picture
	$(call openroad_stage,flow/rpk_chan/picture.tcl,$(CHAN)/logs/4_picture.log,QT_QPA_PLATFORM=offscreen)

.PHONY: picture-chan
picture-chan: $(CHAN)/rpk_chan_placed.png
	cp $< runs/rpk_chan_placed.png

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

# other parts of the flow add their CI targets to CI_TARGETS
CI_TARGETS := ci-flow
-include mk/model.mk
-include flow/rpk_top/rules.mk

# CI of a landing: signoff's lock, design and bench checks on every level,
# the flow through placement, and signoff's early run on the placed partition
SIGNOFF ?= signoff
CI_LEVELS := signoff/rpk_chan.toml signoff/rpk_top.toml

.PHONY: ci
ci: $(CI_TARGETS)
	for level in $(CI_LEVELS); do $(SIGNOFF) run $$level --only lock,design,bench; done
	$(SIGNOFF) run signoff/rpk_chan.toml --early $(CHAN)/3_place.odb
