# release 1.1: the error interrupt, as an ECO on release 1.0's final top
ECO := $(BUILD)/rpk_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# the released rtl and bench, copied and patched
$(ECO)/stamps/src: $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES) FORCE
	$(call stamp,)

$(ECO_SRC)/patched: $(ECO)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched
$(addprefix $(ECO_SRC)/,$(TOP_RTL) $(wildcard tb/*.sv)): $(ECO_SRC)/patched ;

# the patch lies in one unit of the top
ECO_UNIT := u_apb
ECO_MODULE := top_apb$$rpk_top.u_apb
ECO_NEIGHBOUR := error[1]
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SDC_F := sdc/rpk_top_eco/func_f.sdc
ECO_SDC_R := sdc/rpk_top_eco/func_r.sdc
ECO_SDC_SHIFT := sdc/rpk_top_eco/shift.sdc
ECO_SDC := $(wildcard sdc/rpk_top_eco/*.sdc)
ECO_SETTINGS = $(KIT_SETTINGS) unit=$(ECO_UNIT) module=$(ECO_MODULE) neighbour=$(ECO_NEIGHBOUR)
ECO_FINAL_SOURCE := 4_route
ECO_ENV = TOP_DIR=$(ECO) TOP_SDC_F=$(ECO_SDC_F) TOP_SDC_R=$(ECO_SDC_R) TOP_SDC_SHIFT=$(ECO_SDC_SHIFT)

# synthesis of the patched rtl as the release's top was synthesized (files.synth)
ECO_ORFS := $(ECO)/orfs
ECO_ORFS_RESULTS := $(ECO_ORFS)/results/asap7/rpk_top/base
ECO_ORFS_REPORTS := $(ECO_ORFS)/reports/asap7/rpk_top/base

$(ECO)/stamps/synth: $(ECO_RTL) flow/rpk_top/config.mk $(ECO_SDC_F) $(TOP_SYNTH_LIBS) FORCE
	$(call stamp,vt=$(KIT_VT) dont_use=$(KIT_DONT_USE) flow=$(FLOW_HOME) libs=$(TOP_SYNTH_LIBS))

$(ECO)/synth.v: $(ECO)/stamps/synth
	rm -rf $(ECO_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/rpk_top/config.mk \
	  WORK_HOME=$(abspath $(ECO_ORFS)) \
	  TOP_RTL="$(abspath $(ECO_RTL))" \
	  TOP_SYNTH_SDC=$(abspath $(ECO_SDC_F)) \
	  TOP_SYNTH_LIBS="$(abspath $(TOP_SYNTH_LIBS))" \
	  TOP_VT="$(KIT_VT)" \
	  DONT_USE_CELLS="$(KIT_DONT_USE)" \
	  NUM_CORES=$(THREADS) YOSYS_EXE=$(YOSYS) OPENROAD_EXE=$(OPENROAD) \
	  $(abspath $(ECO_ORFS_RESULTS))/1_2_yosys.v
	cp $(ECO_ORFS_REPORTS)/synth_stat.txt $(ECO)/synth_stat.txt
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@

.PHONY: synth-eco
synth-eco: $(ECO)/synth.v

# the unit in the released and the patched netlist, and the cones of the
# registers and outputs whose logic differs
ECO_KIT_LIBS = $(foreach vt,$(KIT_VT),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
eco_unit_json = $(YOSYS) -q -p 'read_liberty -lib $(ECO_KIT_LIBS); read_verilog $(1); hierarchy -top $(ECO_MODULE); write_json $(2)'

$(ECO)/stamps/cones: $(TOP)/synth.v $(ECO)/synth.v flow/rpk_top_eco/cones.py FORCE
	$(call stamp,$(ECO_SETTINGS))

$(ECO)/cones.tcl: $(ECO)/stamps/cones
	$(call eco_unit_json,$(TOP)/synth.v,$(ECO)/unit_released.json)
	$(call eco_unit_json,$(ECO)/synth.v,$(ECO)/unit_patched.json)
	YOSYS=$(YOSYS) python3 flow/rpk_top_eco/cones.py --old $(ECO)/unit_released.json --new $(ECO)/unit_patched.json \
	  --module '$(ECO_MODULE)' $(addprefix --lib ,$(ECO_KIT_LIBS)) --out $@ | tee $(ECO)/cones.log

# The patch on the released final database: the cones copied in, the
# new registers stitched into a chain, the pin placed, dead gates swept,
# only the new cells placed, and the changed nets routed globally.
ECO_START := $(TOP)/final.odb

$(ECO)/stamps/patch: $(ECO_START) $(ECO)/cones.tcl flow/rpk_top_eco/patch.tcl \
  $(TOP_TREE_TCL) flow/rpk_top/parasitics.tcl $(ECO_SDC) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(ECO)/1_patch.odb: $(ECO)/stamps/patch
	mkdir -p $(ECO)/reports
	$(call openroad_stage,flow/rpk_top_eco/patch.tcl,$(ECO)/logs/1_patch.log,$(ECO_ENV) ECO_START=$(ECO_START) \
	  ECO_CONES=$(ECO)/cones.tcl ECO_UNIT=$(ECO_UNIT) ECO_NEIGHBOUR=$(ECO_NEIGHBOUR) ECO_SDC=$(ECO_SDC_F))

# Detailed route of the changed nets, on eight threads, and the fill. The
# router gets its whole schedule of 64 iterations: with 8, it stopped in its
# guide and stubborn passes before the marker costs rise.
ECO_ROUTE_ITERATIONS ?= 64

define eco_route
$(ECO)/stamps/route_$(2): $(ECO)/$(1).odb flow/rpk_top_eco/route.tcl $(TOP_SETTINGS) FORCE
	$$(call stamp,$$(ECO_SETTINGS) $$(ECO_ROUTE_ITERATIONS))

$(ECO)/$(2).odb: private override THREADS = 8
$(ECO)/$(2).odb: $(ECO)/stamps/route_$(2)
	$$(call openroad_stage,flow/rpk_top_eco/route.tcl,$(ECO)/logs/$(2).log,$$(ECO_ENV) ECO_SOURCE=$(1) ECO_TARGET=$(2) ECO_ROUTE_ITERATIONS=$$(ECO_ROUTE_ITERATIONS) ECO_MARKERS_FROM=$(3))
endef
# the second round's route starts from the first round's wires, and from
# its markers, which its router takes up again
$(eval $(call eco_route,1_patch,2_route,))
$(eval $(call eco_route,3_repair,4_route,2_route))

# the second round: slew, setup and hold of what the patch made, repaired
# on the first round's extracted wires
$(ECO)/stamps/repair: $(ECO)/2_route.odb $(ECO)/2_route.spef flow/rpk_top_eco/repair.tcl \
  $(TOP_TREE_TCL) flow/rpk_top/parasitics.tcl $(ECO_SDC) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(ECO)/3_repair.odb: $(ECO)/stamps/repair
	$(call openroad_stage,flow/rpk_top_eco/repair.tcl,$(ECO)/logs/3_repair.log,$(ECO_ENV) ECO_SDC=$(ECO_SDC_F))

# Each database is extracted, and judged in each mode at SS and FF by the
# release's ECO judge, against the release's final database judged the
# same way with the release's constraints.
$(ECO)/release.odb: $(ECO_START)
	mkdir -p $(ECO)
	cp $< $@

ECO_DBS := release 2_route 4_route

$(addprefix $(ECO)/stamps/extract_,$(ECO_DBS)): $(ECO)/stamps/extract_%: $(ECO)/%.odb \
  flow/rpk_top/eco.tcl flow/rpk_top/parasitics.tcl $(TOP_SETTINGS) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(addprefix $(ECO)/,$(addsuffix .spef,$(ECO_DBS))): $(ECO)/%.spef: $(ECO)/stamps/extract_%
	$(call openroad_stage,flow/rpk_top/eco.tcl,$(ECO)/logs/extract_$*.log,$(ECO_ENV) ECO_STEP=extract ECO_SOURCE=$*)

$(ECO)/stamps/judge_release.%: $(ECO)/release.odb $(ECO)/release.spef $(TOP_ECO_TCL) FORCE
	$(call stamp,$(KIT_SETTINGS) $*)

$(ECO)/release.%.slack: $(ECO)/stamps/judge_release.%
	$(call openroad_stage,flow/rpk_top/eco.tcl,$(ECO)/logs/judge_release_$*.log,TOP_DIR=$(ECO) ECO_STEP=judge ECO_SOURCE=release MODE=$*)

define eco_judge
$(ECO)/stamps/judge_$(1).%: $(ECO)/$(1).odb $(ECO)/$(1).spef $(ECO)/release.%.slack \
  flow/rpk_top/eco.tcl flow/rpk_top/parasitics.tcl $(TOP_TREE_TCL) $(ECO_SDC) FORCE
	$$(call stamp,$$(KIT_SETTINGS) $$*)

$(ECO)/$(1).%.slack: $(ECO)/stamps/judge_$(1).%
	$$(call openroad_stage,flow/rpk_top/eco.tcl,$(ECO)/logs/judge_$(1)_$$*.log,$$(ECO_ENV) ECO_STEP=judge ECO_SOURCE=$(1) MODE=$$* ECO_BEFORE=release)
endef
$(eval $(call eco_judge,2_route))
$(eval $(call eco_judge,4_route))

.PHONY: eco-judge
eco-judge: $(foreach mode,$(TOP_MODES),$(ECO)/$(ECO_FINAL_SOURCE).$(mode).slack)
	@grep -h "before," $(foreach mode,$(TOP_MODES),$(ECO)/reports/eco_$(ECO_FINAL_SOURCE)_$(mode).rpt)

# final database, netlist and parasitics, once the judges have passed

$(ECO)/stamps/final: $(ECO)/$(ECO_FINAL_SOURCE).odb $(foreach mode,$(TOP_MODES),$(ECO)/$(ECO_FINAL_SOURCE).$(mode).slack) \
  flow/rpk_top_eco/final.tcl flow/rpk_top/parasitics.tcl $(TOP_TREE_TCL) $(ECO_SDC) FORCE
	$(call stamp,$(KIT_SETTINGS) $(ECO_FINAL_SOURCE))

$(ECO)/final.odb: $(ECO)/stamps/final
	$(call openroad_stage,flow/rpk_top_eco/final.tcl,$(ECO)/logs/6_final.log,$(ECO_ENV) ECO_SOURCE=$(ECO_FINAL_SOURCE))

$(ECO)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	mkdir -p $(ECO)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) $(KIT_DIR)/lef/fakeregfile_64x64.lef $(TOP_CHAN_VIEWS)/rpk_chan.lef \
	  --reference-dir $(ECO)

$(ECO)/final.gds: $(ECO)/final.odb $(ECO)/klayout.lyt $(CHAN)/final.gds
	GDS_ALLOW_EMPTY=fakeregfile.* $(KLAYOUT) -zz -rd design_name=rpk_top -rd in_def=$(ECO)/final.def \
	  -rd in_files="$(KIT_GDS) $(CHAN)/final.gds" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ECO)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO)/logs/6_gds.log

# abstract and timing views, one corner a session, by the release's scripts
$(ECO)/stamps/abstract: $(ECO)/final.odb flow/rpk_top/abstract.tcl $(TOP_SETTINGS) FORCE
	$(call stamp,$(KIT_SETTINGS))

$(ECO)/views/rpk_top.lef: $(ECO)/stamps/abstract
	$(call openroad_stage,flow/rpk_top/abstract.tcl,$(ECO)/logs/7_abstract.log,$(ECO_ENV))

$(ECO)/stamps/view_%: $(ECO)/final.odb flow/rpk_top/views.tcl $(TOP_SETTINGS) $(TIMING_TCL) $(TOP_SDC) $(ECO_SDC) FORCE
	$(call stamp,$(KIT_SETTINGS) $*)

$(ECO)/views/rpk_top_%.lib: $(ECO)/stamps/view_%
	$(call openroad_stage,flow/rpk_top/views.tcl,$(ECO)/logs/7_view_$*.log,$(ECO_ENV) CORNER=$*)

# the routed picture, small for the README
$(ECO)/stamps/picture_routed: $(ECO)/final.odb flow/rpk_top/picture.tcl $(TOP_SETTINGS) flow/common/picture.tcl FORCE
	$(call stamp,routed 1200)

$(ECO)/rpk_top_routed.png: $(ECO)/stamps/picture_routed
	$(call openroad_stage,flow/rpk_top/picture.tcl,$(ECO)/logs/7_picture.log,$(ECO_ENV) QT_QPA_PLATFORM=offscreen SOURCE=final NAME=routed WIDTH=1200)

.PHONY: final-eco views-eco routed-picture-eco
final-eco: $(ECO)/final.gds
views-eco: $(ECO)/views/rpk_top.lef $(addprefix $(ECO)/views/rpk_top_,slow.lib typical.lib fast.lib)
routed-picture-eco: $(ECO)/rpk_top_routed.png
	cp $< runs/rpk_top_eco_routed.png

# the release's thinnest margins on its final database and on the ECO's,
# in each mode
$(ECO)/reports/paths_release_%.rpt: $(ECO)/release.odb $(ECO)/release.spef flow/rpk_top_eco/paths.tcl $(TOP_SDC)
	$(call openroad_stage,flow/rpk_top_eco/paths.tcl,$(ECO)/logs/paths_release_$*.log,TOP_DIR=$(ECO) ECO_SOURCE=release MODE=$* ECO_SDC=sdc/rpk_top/$*.sdc)

$(ECO)/reports/paths_$(ECO_FINAL_SOURCE)_%.rpt: $(ECO)/$(ECO_FINAL_SOURCE).odb $(ECO)/$(ECO_FINAL_SOURCE).spef flow/rpk_top_eco/paths.tcl $(ECO_SDC)
	$(call openroad_stage,flow/rpk_top_eco/paths.tcl,$(ECO)/logs/paths_$(ECO_FINAL_SOURCE)_$*.log,$(ECO_ENV) ECO_SOURCE=$(ECO_FINAL_SOURCE) MODE=$* ECO_SDC=sdc/rpk_top_eco/$*.sdc)

.PHONY: eco-paths
eco-paths: $(foreach db,release $(ECO_FINAL_SOURCE),$(foreach mode,$(TOP_MODES),$(ECO)/reports/paths_$(db)_$(mode).rpt))

# the frozen table of the ECO's sign-off, checked against the committed copy
$(ECO)/frozen.toml: $(TOP)/final.odb $(ECO)/final.odb flow/rpk_top_eco/frozen.py
	python3 flow/rpk_top_eco/frozen.py --start $(TOP)/final.def --final $(ECO)/final.def \
	  --start-odb $(TOP)/final.odb --out $@ | tee $(ECO)/logs/frozen.log

.PHONY: frozen-eco
frozen-eco: $(ECO)/frozen.toml
	diff $< signoff/rpk_top_eco.frozen.toml
