# top level rpk_top
TOP := $(BUILD)/rpk_top
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC_F ?= sdc/rpk_top/func_f.sdc
TOP_SDC_R ?= sdc/rpk_top/func_r.sdc
TOP_SDC_SHIFT ?= sdc/rpk_top/shift.sdc
TOP_SDC_SHARED = $(filter-out %/func_f.sdc %/func_r.sdc %/shift.sdc,$(wildcard $(dir $(TOP_SDC_F))*))
TOP_SDC = $(TOP_SDC_F) $(TOP_SDC_R) $(TOP_SDC_SHIFT) $(TOP_SDC_SHARED)
TOP_CHAN_VIEWS ?= $(CHAN)/views
TOP_CHAN_FILES = $(addprefix $(TOP_CHAN_VIEWS)/,rpk_chan.lef rpk_chan_slow.lib rpk_chan_fast.lib)
TOP_SETTINGS := flow/rpk_top/settings.tcl $(KIT_TCL)
export TOP_DIR := $(TOP)
export TOP_CHAN_VIEWS TOP_SDC_F TOP_SDC_R TOP_SDC_SHIFT

# synthesis by the stock flow at the slow corner, the partition as a black box
TOP_ORFS := $(TOP)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/rpk_top/base
TOP_ORFS_REPORTS := $(TOP_ORFS)/reports/asap7/rpk_top/base
# The partition's slow view is a prerequisite, not a wildcard: a wildcard is
# read when make starts, so one clean 'make signoff' would synthesize the top
# without the view that a second invocation then reads.
TOP_SYNTH_LIBS = $(TOP_CHAN_VIEWS)/rpk_chan_slow.lib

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

# global placement; then the scan chains, repair and detailed placement, and the timing
# at SS in each functional mode
$(TOP)/stamps/place_global: $(TOP)/2_floorplan.odb flow/rpk_top/place_global.tcl $(TOP_SETTINGS) \
  $(TIMING_TCL) $(TOP_SDC) FORCE
	$(call stamp,$(KIT_DONT_USE))

$(TOP)/3_1_gplace.odb: $(TOP)/stamps/place_global
	$(call openroad_stage,flow/rpk_top/place_global.tcl,$(TOP)/logs/3_1_gplace.log)

$(TOP)/stamps/place: $(TOP)/3_1_gplace.odb flow/rpk_top/place.tcl flow/rpk_top/stitch.tcl $(SCAN_TCL) $(TOP_SETTINGS) flow/common/clock.tcl \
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
	$(call openroad_stage,flow/rpk_top/picture.tcl,$(TOP)/logs/4_picture.log,QT_QPA_PLATFORM=offscreen SOURCE=3_place NAME=placed WIDTH=2400)

# the routed picture is kept small for the README
$(TOP)/stamps/picture_routed: $(TOP)/final.odb flow/rpk_top/picture.tcl $(TOP_SETTINGS) flow/common/picture.tcl FORCE
	$(call stamp,routed 1200)

$(TOP)/rpk_top_routed.png: $(TOP)/stamps/picture_routed
	$(call openroad_stage,flow/rpk_top/picture.tcl,$(TOP)/logs/7_picture.log,QT_QPA_PLATFORM=offscreen SOURCE=final NAME=routed WIDTH=1200)

.PHONY: routed-picture-top
routed-picture-top: $(TOP)/rpk_top_routed.png
	cp $< runs/rpk_top_routed.png

.PHONY: picture-top
picture-top: $(TOP)/rpk_top_placed.png
	cp $< runs/rpk_top_placed.png

.PHONY: clean-top
clean-top:
	rm -rf $(TOP)

# clock trees: the trees and their taps, repair on them, then hold in shift
TOP_TREE_TCL = flow/common/clock.tcl flow/rpk_top/tree_settings.tcl $(TIMING_TCL) $(TOP_SETTINGS) $(TOP_SDC)

$(TOP)/stamps/tree: $(TOP)/3_place.odb flow/rpk_top/tree.tcl $(TOP_TREE_TCL) $(TOP_CHAN_FILES) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(TOP)/4_1_tree.odb: $(TOP)/stamps/tree
	$(call openroad_stage,flow/rpk_top/tree.tcl,$(TOP)/logs/4_1_tree.log)

$(TOP)/stamps/cts: $(TOP)/4_1_tree.odb flow/rpk_top/cts.tcl $(TOP_TREE_TCL) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(TOP)/4_2_cts.odb: $(TOP)/stamps/cts
	$(call openroad_stage,flow/rpk_top/cts.tcl,$(TOP)/logs/4_2_cts.log)

$(TOP)/stamps/cts_shift: $(TOP)/4_2_cts.odb flow/rpk_top/cts_shift.tcl $(TOP_TREE_TCL) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(TOP)/4_cts.odb: $(TOP)/stamps/cts_shift
	$(call openroad_stage,flow/rpk_top/cts_shift.tcl,$(TOP)/logs/4_3_cts_shift.log)

.PHONY: tree-top cts-top
tree-top: $(TOP)/4_1_tree.odb
	@cat $(TOP)/reports/tree_arrivals.rpt

cts-top: $(TOP)/4_cts.odb
	@cat $(TOP)/reports/cts_tree.rpt $(TOP)/reports/cts_timing.rpt $(TOP)/reports/cts_shift_timing.rpt

# the tree's own nets routed first, then the global route of the rest;
# repair on its wires; then detailed route and fill
$(TOP)/stamps/groute: $(TOP)/4_cts.odb flow/rpk_top/groute.tcl $(TOP_TREE_TCL) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(TOP)/5_1_0_groute.odb: $(TOP)/stamps/groute
	$(call openroad_stage,flow/rpk_top/groute.tcl,$(TOP)/logs/5_1_0_groute.log)

$(TOP)/stamps/grt: $(TOP)/5_1_0_groute.odb flow/rpk_top/grt.tcl $(TOP_TREE_TCL) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(TOP)/5_1_grt.odb: $(TOP)/stamps/grt
	$(call openroad_stage,flow/rpk_top/grt.tcl,$(TOP)/logs/5_1_grt.log)

.PHONY: grt-top
grt-top: $(TOP)/5_1_grt.odb
	@cat $(TOP)/reports/tree_route.rpt $(TOP)/reports/grt_tree.rpt $(TOP)/reports/grt_timing.rpt

# detailed routing of the top runs on eight threads, for five passes
TOP_ROUTE_ITERATIONS ?= 4

$(TOP)/stamps/route: $(TOP)/5_1_grt.odb flow/rpk_top/route.tcl $(TOP_SETTINGS) FORCE
	$(call stamp,$(KIT_SETTINGS) $(TOP_ROUTE_ITERATIONS))

# override: a THREADS given on the command line beats a target-specific
# value, and ran this route on four threads in builds 11 to 13
$(TOP)/5_route.odb: private override THREADS = 8
$(TOP)/5_route.odb: $(TOP)/stamps/route
	$(call openroad_stage,flow/rpk_top/route.tcl,$(TOP)/logs/5_2_route.log,ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS))

.PHONY: route-top
route-top: $(TOP)/5_route.odb

# ECO on the routed top, one session a step: repair in func_f, then in
# func_r, then in shift, then hold in shift with the slow corner alone
# (eco.tcl says why), then a detailed route that also works on the main
# route's markers. A second round on the first round's extracted wires
# has one step, slew, which repairs the pins that the first round's route
# left over their slew limit, and a route (eco.tcl says why). A second
# round of all four steps was left out: in build 8 of run top-route-6 its
# route stood at 2,213 markers at the east end, routed alone or with the
# east end taken off. Each database is extracted in a session of its own
# and judged in each mode against the database before it. A judge that fails stops the next step, and every
# later step reads the setup slack that the judges wrote.
TOP_MODES := func_f func_r shift
TOP_ECO_ROUTE_ITERATIONS ?= 8
# The slew step's margin, in percent of each pin's limit: on build 15 a
# pin left at 319.2 ps came out of the second route at 322.2 ps, and 15
# pins stood within 5% of the limit.
TOP_ECO_SLEW_MARGIN ?= 5
TOP_ECO_TCL = flow/rpk_top/eco.tcl flow/rpk_top/parasitics.tcl $(TOP_TREE_TCL) $(TOP_SDC)
TOP_ECO_DBS := 5_route 5_3_1_eco_func_f 5_3_2_eco_func_r 5_3_3_eco_shift 5_3_4_eco_shift_slow 5_3_eco \
  5_4_1_eco_slew 5_4_eco
top_eco_judged = $(foreach mode,$(TOP_MODES),$(TOP)/$(1).$(mode).slack)

$(addprefix $(TOP)/stamps/eco_extract_,$(TOP_ECO_DBS)): $(TOP)/stamps/eco_extract_%: $(TOP)/%.odb \
  flow/rpk_top/eco.tcl flow/rpk_top/parasitics.tcl $(TOP_SETTINGS) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(addprefix $(TOP)/,$(addsuffix .spef,$(TOP_ECO_DBS))): $(TOP)/%.spef: $(TOP)/stamps/eco_extract_%
	$(call openroad_stage,flow/rpk_top/eco.tcl,$(TOP)/logs/5_3_extract_$*.log,ECO_STEP=extract ECO_SOURCE=$*)

# judge of a database in each mode, against the database named second
define top_eco_judge
$(TOP)/stamps/eco_judge_$(1).%: $(TOP)/$(1).odb $(TOP)/$(1).spef $(if $(2),$(TOP)/$(2).%.slack) $(TOP_ECO_TCL) FORCE
	$$(call stamp,$$(KIT_SETTINGS) $$*)

$(TOP)/$(1).%.slack: $(TOP)/stamps/eco_judge_$(1).%
	$$(call openroad_stage,flow/rpk_top/eco.tcl,$(TOP)/logs/5_3_judge_$(1)_$$*.log,ECO_STEP=judge ECO_SOURCE=$(1) MODE=$$* $(if $(2),ECO_BEFORE=$(2)))
endef
$(eval $(call top_eco_judge,5_route,))
$(eval $(call top_eco_judge,5_3_1_eco_func_f,5_route))
$(eval $(call top_eco_judge,5_3_2_eco_func_r,5_3_1_eco_func_f))
$(eval $(call top_eco_judge,5_3_3_eco_shift,5_3_2_eco_func_r))
$(eval $(call top_eco_judge,5_3_4_eco_shift_slow,5_3_3_eco_shift))
$(eval $(call top_eco_judge,5_3_eco,5_route))
$(eval $(call top_eco_judge,5_4_1_eco_slew,5_3_eco))
$(eval $(call top_eco_judge,5_4_eco,5_3_eco))

# repair step of a mode in a round, from its source to its target, with
# the settings of the step, if any, as a fifth argument
define top_eco_repair
$(TOP)/stamps/eco$(4)_$(1): $(TOP)/$(2).odb $(TOP)/$(2).spef $(call top_eco_judged,$(2)) $(TOP_ECO_TCL) FORCE
	$$(call stamp,$$(KIT_SETTINGS) $(4)$(if $(5), $(5)))

$(TOP)/$(3).odb: $(TOP)/stamps/eco$(4)_$(1)
	$$(call openroad_stage,flow/rpk_top/eco.tcl,$(TOP)/logs/$(3).log,ECO_STEP=$(1) ECO_ROUND=$(4)$(if $(5), $(5)))
endef
$(eval $(call top_eco_repair,func_f,5_route,5_3_1_eco_func_f,1))
$(eval $(call top_eco_repair,func_r,5_3_1_eco_func_f,5_3_2_eco_func_r,1))
$(eval $(call top_eco_repair,shift,5_3_2_eco_func_r,5_3_3_eco_shift,1))
$(eval $(call top_eco_repair,shift_slow,5_3_3_eco_shift,5_3_4_eco_shift_slow,1))
$(eval $(call top_eco_repair,slew,5_3_eco,5_4_1_eco_slew,2,ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN)))

# route step of a round, on eight threads
define top_eco_route
$(TOP)/stamps/eco$(3)_route: $(TOP)/$(1).odb $(call top_eco_judged,$(1)) flow/rpk_top/eco.tcl \
  flow/rpk_top/eco_route.tcl flow/rpk_top/parasitics.tcl $(TOP_SETTINGS) FORCE
	$$(call stamp,$$(KIT_SETTINGS) $$(TOP_ECO_ROUTE_ITERATIONS) $(3))

$(TOP)/$(2).odb: private override THREADS = 8
$(TOP)/$(2).odb: $(TOP)/stamps/eco$(3)_route
	$$(call openroad_stage,flow/rpk_top/eco.tcl,$(TOP)/logs/$(2)_route.log,ECO_STEP=route ECO_ROUND=$(3) ECO_ROUTE_ITERATIONS=$$(TOP_ECO_ROUTE_ITERATIONS))
endef
$(eval $(call top_eco_route,5_3_4_eco_shift_slow,5_3_eco,1))
$(eval $(call top_eco_route,5_4_1_eco_slew,5_4_eco,2))

.PHONY: eco-top
eco-top: $(call top_eco_judged,5_4_eco)
	@grep -h "corner\|missed\|before," $(foreach mode,$(TOP_MODES),$(TOP)/reports/eco_5_3_eco_$(mode).rpt $(TOP)/reports/eco_5_4_eco_$(mode).rpt)

# final database, netlist and parasitics, then the timing of each mode, once
# the ECO's judges have passed
$(TOP)/stamps/final: $(TOP)/5_4_eco.odb $(call top_eco_judged,5_4_eco) flow/rpk_top/final.tcl flow/rpk_top/parasitics.tcl $(TOP_TREE_TCL) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(TOP)/final.odb: $(TOP)/stamps/final
	$(call openroad_stage,flow/rpk_top/final.tcl,$(TOP)/logs/6_final.log)

$(TOP)/stamps/final_%: $(TOP)/final.odb flow/rpk_top/final_report.tcl flow/rpk_top/parasitics.tcl $(TOP_TREE_TCL) FORCE
	$(call stamp,$(KIT_SETTINGS) $*)

$(TOP)/reports/final_%.rpt: $(TOP)/stamps/final_%
	$(call openroad_stage,flow/rpk_top/final_report.tcl,$(TOP)/logs/6_report_$*.log,MODE=$*)

# The stream merges the kit's cells and the partition's own stream. The
# register file has no layout in the kit, so its cell stays empty.
$(TOP)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	mkdir -p $(TOP)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) $(KIT_DIR)/lef/fakeregfile_64x64.lef $(TOP_CHAN_VIEWS)/rpk_chan.lef \
	  --reference-dir $(TOP)

$(TOP)/final.gds: $(TOP)/final.odb $(TOP)/klayout.lyt $(CHAN)/final.gds
	GDS_ALLOW_EMPTY=fakeregfile.* $(KLAYOUT) -zz -rd design_name=rpk_top -rd in_def=$(TOP)/final.def \
	  -rd in_files="$(KIT_GDS) $(CHAN)/final.gds" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(TOP)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/6_gds.log

.PHONY: final-top
final-top: $(TOP)/final.gds $(foreach mode,$(TOP_MODES),$(TOP)/reports/final_$(mode).rpt)
	@cat $(TOP)/reports/final_tree.rpt $(foreach mode,$(TOP_MODES),$(TOP)/reports/final_$(mode).rpt) | grep corner

# feed points of the top's grid for the sign-off's IR drop, checked against the committed copy
$(TOP)/stamps/sources: $(TOP)/2_2_grid.odb flow/rpk_top/sources.tcl $(TOP_SETTINGS) FORCE
	$(call stamp,)

$(TOP)/sources.toml: $(TOP)/stamps/sources
	$(call openroad_stage,flow/rpk_top/sources.tcl,$(TOP)/logs/2_4_sources.log,SOURCE=2_2_grid OUT=$@)

.PHONY: sources-top
sources-top: $(TOP)/sources.toml
	diff $< signoff/rpk_top.sources.toml

# abstract and timing views of the top, one corner a session
$(TOP)/stamps/abstract: $(TOP)/final.odb flow/rpk_top/abstract.tcl $(TOP_SETTINGS) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(TOP)/views/rpk_top.lef: $(TOP)/stamps/abstract
	$(call openroad_stage,flow/rpk_top/abstract.tcl,$(TOP)/logs/7_abstract.log)

$(TOP)/stamps/view_%: $(TOP)/final.odb flow/rpk_top/views.tcl $(TOP_SETTINGS) $(TIMING_TCL) $(TOP_SDC) FORCE
	$(call stamp,$(KIT_SETTINGS) $*)

$(TOP)/views/rpk_top_%.lib: $(TOP)/stamps/view_%
	$(call openroad_stage,flow/rpk_top/views.tcl,$(TOP)/logs/7_view_$*.log,CORNER=$*)

.PHONY: views-top
views-top: $(TOP)/views/rpk_top.lef $(addprefix $(TOP)/views/rpk_top_,slow.lib typical.lib fast.lib)

# sign-off of the routed top, after the partition's own
.PHONY: signoff-top
signoff-top: final-top sources-top
	$(SIGNOFF) run signoff/rpk_top.toml -j $(THREADS)
