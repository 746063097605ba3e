# top level rpk_top
TOP := $(BUILD)/rpk_top
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC_F ?= sdc/rpk_top/func_f.sdc
TOP_SDC_R ?= sdc/rpk_top/func_r.sdc
TOP_SDC_SHARED = $(filter-out %/func_f.sdc %/func_r.sdc %/shift.sdc,$(wildcard $(dir $(TOP_SDC_F))*))
TOP_SDC = $(TOP_SDC_F) $(TOP_SDC_R) $(TOP_SDC_SHARED)
TOP_CHAN_VIEWS ?= $(CHAN)/views
TOP_CHAN_FILES = $(addprefix $(TOP_CHAN_VIEWS)/,rpk_chan.lef rpk_chan_slow.lib)
TOP_SETTINGS := flow/rpk_top/settings.tcl $(KIT_TCL)
export TOP_DIR := $(TOP)
export TOP_CHAN_VIEWS TOP_SDC_F TOP_SDC_R

# synthesis by the stock flow at the slow corner, the partition as a black box
TOP_ORFS := $(TOP)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/rpk_top/base
TOP_ORFS_REPORTS := $(TOP_ORFS)/reports/asap7/rpk_top/base
TOP_SYNTH_LIBS = $(wildcard $(TOP_CHAN_VIEWS)/rpk_chan_slow.lib)

$(TOP)/stamps/synth: $(TOP_RTL) flow/rpk_top/config.mk $(TOP_SYNTH_LIBS) FORCE
	$(call stamp,vt=$(KIT_VT) dont_use=$(KIT_DONT_USE) flow=$(FLOW_HOME) libs=$(TOP_SYNTH_LIBS))

$(TOP)/synth.v: $(TOP)/stamps/synth
	rm -rf $(TOP_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/rpk_top/config.mk \
	  WORK_HOME=$(abspath $(TOP_ORFS)) \
	  TOP_RTL="$(abspath $(TOP_RTL))" \
	  TOP_SYNTH_SDC=$(abspath $(TOP_SDC_F)) \
	  TOP_SYNTH_LIBS="$(abspath $(TOP_SYNTH_LIBS))" \
	  TOP_VT="$(KIT_VT)" \
	  DONT_USE_CELLS="$(KIT_DONT_USE)" \
	  NUM_CORES=$(THREADS) YOSYS_EXE=$(YOSYS) OPENROAD_EXE=$(OPENROAD) \
	  $(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.v
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP)/synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

.PHONY: synth-top
synth-top: $(TOP)/synth.v
	@awk '/=== design hierarchy ===/ {on = 1} on && / wires$$/ {exit} on && NF == 3 && / (rpk_top|top_[a-z]+\$$.*)$$/ {print $$1, $$NF}' $(TOP)/synth_stat.txt

# floorplan: outline, partitions, macros, pins and fences, then the grid, then the scan flops
$(TOP)/stamps/floorplan: $(TOP)/synth.v $(TOP_CHAN_FILES) flow/rpk_top/floorplan.tcl $(TOP_SETTINGS) FORCE
	$(call stamp,$(KIT_VT))

$(TOP)/2_1_floorplan.odb: $(TOP)/stamps/floorplan
	$(call openroad_stage,flow/rpk_top/floorplan.tcl,$(TOP)/logs/2_1_floorplan.log)

$(TOP)/stamps/grid: $(TOP)/2_1_floorplan.odb flow/rpk_top/pdn.tcl $(TOP_SETTINGS) FORCE
	$(call stamp,)

$(TOP)/2_2_grid.odb: $(TOP)/stamps/grid
	$(call openroad_stage,flow/rpk_top/pdn.tcl,$(TOP)/logs/2_2_grid.log)

$(TOP)/stamps/scan: $(TOP)/2_2_grid.odb flow/rpk_top/scan.tcl $(TOP_SETTINGS) $(SCAN_TCL) FORCE
	$(call stamp,)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/scan
	$(call openroad_stage,flow/rpk_top/scan.tcl,$(TOP)/logs/2_3_scan.log)

.PHONY: floorplan-top
floorplan-top: $(TOP)/2_floorplan.odb

# placement, then its timing at SS in each functional mode
$(TOP)/stamps/place: $(TOP)/2_floorplan.odb flow/rpk_top/place.tcl $(TOP_SETTINGS) \
  $(TIMING_TCL) $(TOP_SDC) FORCE
	$(call stamp,$(KIT_DONT_USE))

$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(call openroad_stage,flow/rpk_top/place.tcl,$(TOP)/logs/3_place.log)

$(TOP)/stamps/report_%: $(TOP)/3_place.odb flow/rpk_top/report.tcl $(TOP_SETTINGS) $(TIMING_TCL) $(TOP_SDC) FORCE
	$(call stamp,$*)

$(TOP)/reports/place_%.rpt: $(TOP)/stamps/report_%
	mkdir -p $(TOP)/reports
	$(call openroad_stage,flow/rpk_top/report.tcl,$(TOP)/logs/3_report_$*.log,MODE=$*)

.PHONY: place-top
place-top: $(TOP)/reports/place_func_f.rpt $(TOP)/reports/place_func_r.rpt
	@grep -H "worst setup slack" $^
	@! grep -H "check_setup findings" $^

# picture of the placed top
$(TOP)/stamps/picture: $(TOP)/3_place.odb flow/rpk_top/picture.tcl $(TOP_SETTINGS) flow/common/picture.tcl FORCE
	$(call stamp,)

$(TOP)/rpk_top_placed.png: $(TOP)/stamps/picture
	$(call openroad_stage,flow/rpk_top/picture.tcl,$(TOP)/logs/4_picture.log,QT_QPA_PLATFORM=offscreen)

.PHONY: picture-top
picture-top: $(TOP)/rpk_top_placed.png
	cp $< runs/rpk_top_placed.png

.PHONY: clean-top
clean-top:
	rm -rf $(TOP)
