# hand-off views of both levels, as the sign-off of each read or wrote them
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOAD ?= $(HANDOFF)_load
HANDOFF_LEVELS := rpk_chan rpk_top
HANDOFF_MODES := func_f func_r shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEW_SS := slow
HANDOFF_VIEW_TT := typical
HANDOFF_VIEW_FF := fast

# whole sign-off runs, as the signoff rule below writes them
HANDOFF_SIGNOFF_rpk_chan ?= $(BUILD)/signoff_chan
HANDOFF_SIGNOFF_rpk_top ?= $(BUILD)/signoff/rpk_top

# folders that hold each level's flow views and their stamps
HANDOFF_BUILD_rpk_chan ?= $(CHAN)
HANDOFF_BUILD_rpk_top ?= $(TOP)

# Fails unless the report is a whole sign-off run of the level and read
# each file as it stands, by the sha256 that the report keeps.
define HANDOFF_READ_PY
import hashlib, json, os, sys
level, report, files = sys.argv[1], sys.argv[2], sys.argv[3:]
try:
    run = json.load(open(report))
except OSError:
    sys.exit(f"handoff: no sign-off run of {level} in {os.path.dirname(report)}, where make signoff writes it")
if run["name"] != level or run["not_run"]:
    sys.exit(f"handoff: {report} is not a whole sign-off run of {level}")
for path in files:
    with open(path, "rb") as file:
        digest = hashlib.file_digest(file, "sha256").hexdigest()
    if run["inputs"].get(path) != digest:
        sys.exit(f"handoff: {path} is not the file that the sign-off in {report} read")
print(f"handoff: {level} sign-off {run['verdict']}, {len(files)} files as it read them")
endef
export HANDOFF_READ_PY

# HANDOFF_RUN_LEVEL names the sign-off run of a level, where it is not the
# level's own name
handoff_read = python3 -c "$$HANDOFF_READ_PY" $(or $(HANDOFF_RUN_$(1)),$(1)) $(HANDOFF_SIGNOFF_$(1))/report.json $(2)

# A flow view counts only if its stamp holds the hash of the database that
# the sign-off read, and the view is not older than that stamp.
handoff_views = $(1)/views/$(2).lef:$(1)/stamps/abstract \
  $(foreach view,slow typical fast,$(1)/views/$(2)_$(view).lib:$(1)/stamps/view_$(view))

handoff_built = database=$$(sha256sum < $(2) | cut -c1-64) && \
  for pair in $(call handoff_views,$(HANDOFF_BUILD_$(1)),$(1)); do \
    view=$${pair%%:*}; stamp=$${pair\#*:}; \
    test -f $$view -a -f $$stamp || { echo "handoff: $$view or its stamp $$stamp is missing" >&2; exit 1; }; \
    test "$$(awk '$$2 ~ /[.]odb$$/ {print $$1}' $$stamp)" = "$$database" -a ! $$stamp -nt $$view || \
      { echo "handoff: $$view was not built from $(2) as the sign-off read it" >&2; exit 1; }; \
  done

handoff_copy = mkdir -p $(HANDOFF)/$(1)/sdc $(HANDOFF)/$(1)/spef && \
  cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds && \
  cp $(HANDOFF_SIGNOFF_$(1))/layout/final.v $(HANDOFF)/$(1)/$(1).v && \
  cp $(HANDOFF_SIGNOFF_$(1))/report.json $(HANDOFF)/$(1)/$(1)_signoff.json && \
  cp $(HANDOFF_BUILD_$(1))/views/$(1).lef $(foreach view,slow typical fast,$(HANDOFF_BUILD_$(1))/views/$(1)_$(view).lib) \
    $(HANDOFF)/$(1)/ && \
  $(foreach corner,$(HANDOFF_CORNERS),\
    cp $(HANDOFF_SIGNOFF_$(1))/parasitics/$(corner).spef $(HANDOFF)/$(1)/spef/$(1)_$(corner).spef && ) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    cp $(HANDOFF_SIGNOFF_$(1))/timing/$(mode)/$(corner)/effective.sdc $(HANDOFF)/$(1)/sdc/$(1)_$(mode)_$(corner).sdc && )) \
  true

# The sign-off picks each port delay's reference register at each corner, so
# the three corners' constraints of a mode may differ in those pins alone.
handoff_unpinned = sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(1)

handoff_compare = for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
    sdc=$(HANDOFF)/$$level/sdc/$${level}_$$mode; \
    if cmp -s $${sdc}_SS.sdc $${sdc}_TT.sdc && cmp -s $${sdc}_SS.sdc $${sdc}_FF.sdc; then \
      state="are identical"; \
    elif cmp -s <($(call handoff_unpinned,$${sdc}_SS.sdc)) <($(call handoff_unpinned,$${sdc}_TT.sdc)) && \
      cmp -s <($(call handoff_unpinned,$${sdc}_SS.sdc)) <($(call handoff_unpinned,$${sdc}_FF.sdc)); then \
      state="differ only in the reference pins of port delays"; \
    else \
      state="differ beyond the reference pins"; \
    fi; \
    echo "handoff: $$level $$mode: the SS, TT and FF constraints $$state"; \
  done; done

# OpenSTA alone, on the handed-off netlist, SDC and SPEF with the kit's
# Liberty. The sign-off writes its SDC in ns and fF, against the kit's ps,
# so the session sets those units before read_sdc.
define HANDOFF_LOAD_TCL
sta::suppress_msg_id 1212
foreach lib $$::env(LOAD_LIBS) {
  read_liberty $$lib
}
puts "load: views"
read_verilog $$::env(LOAD_NETLIST)
link_design $$::env(LOAD_LEVEL)
set_cmd_units -time ns -capacitance fF
read_sdc $$::env(LOAD_SDC)
read_spef $$::env(LOAD_SPEF)
report_parasitic_annotation
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
endef
export HANDOFF_LOAD_TCL

HANDOFF_KIT_GROUPS := AO INVBUF OA SEQ SIMPLE
handoff_kit_libs = $(foreach vt,$(KIT_VT),$(foreach group,$(HANDOFF_KIT_GROUPS),\
  $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))
handoff_libs_rpk_chan = $(call handoff_kit_libs,$(1))
handoff_libs_rpk_top = $(call handoff_kit_libs,$(1)) $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(HANDOFF)/rpk_chan/rpk_chan_$(HANDOFF_VIEW_$(1)).lib

HANDOFF_LOADS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOAD)/$(level).$(mode).$(corner).log)))

handoff_part = $(word $(1),$(subst ., ,$*))

$(HANDOFF_LOAD)/load.tcl:
	mkdir -p $(dir $@)
	printf '%s\n' "$$HANDOFF_LOAD_TCL" > $@

$(HANDOFF_LOAD)/%.log: $(HANDOFF_LOAD)/load.tcl
	env LOAD_LEVEL=$(call handoff_part,1) \
	  LOAD_LIBS="$(call handoff_libs_$(call handoff_part,1),$(call handoff_part,3))" \
	  LOAD_NETLIST=$(HANDOFF)/$(call handoff_part,1)/$(call handoff_part,1).v \
	  LOAD_SDC=$(HANDOFF)/$(call handoff_part,1)/sdc/$(subst .,_,$*).sdc \
	  LOAD_SPEF=$(HANDOFF)/$(call handoff_part,1)/spef/$(call handoff_part,1)_$(call handoff_part,3).spef \
	  $(STA) -no_init -exit -threads 1 $< > $@.new 2>&1 || { tail -5 $@.new; echo "handoff: $* does not load" >&2; exit 1; }
	! awk '/^load: views/ {on = 1} on && /^(Warning|Error)/' $@.new | grep . || \
	  { echo "handoff: $* loads with the warnings above" >&2; exit 1; }
	@echo "handoff: $* loads alone in OpenSTA; worst setup, hold $$(awk '/^worst slack/ {printf " %s", $$4}' $@.new) ns," \
	  "sign-off$$(awk -F'\t' '$$1 == "worst" {printf " %s", $$3}' \
	  $(HANDOFF_SIGNOFF_$(call handoff_part,1))/timing/$(call handoff_part,2)/$(call handoff_part,3)/sta.tsv) ns"
	mv $@.new $@

# The copy alone, from the sign-off runs and the views that they read. It
# builds nothing, so it fails where a view is missing or stale.
.PHONY: handoff-files
handoff-files:
	$(call handoff_read,rpk_chan,$(CHAN)/final.gds $(CHAN)/final.odb)
	$(call handoff_read,rpk_top,$(HANDOFF_BUILD_rpk_top)/final.gds $(HANDOFF_BUILD_rpk_top)/final.odb $(CHAN)/final.gds \
	  $(CHAN)/views/rpk_chan.lef $(addprefix $(CHAN)/views/rpk_chan_,slow.lib typical.lib fast.lib) \
	  $(HANDOFF_SIGNOFF_rpk_chan)/report.json)
	$(call handoff_built,rpk_chan,$(CHAN)/final.odb)
	$(call handoff_built,rpk_top,$(HANDOFF_BUILD_rpk_top)/final.odb)
	rm -rf $(HANDOFF) $(HANDOFF_LOAD)
	$(call handoff_copy,rpk_chan,$(CHAN))
	$(call handoff_copy,rpk_top,$(HANDOFF_BUILD_rpk_top))
	$(handoff_compare)
	$(MAKE) --no-print-directory -j $(THREADS) $(HANDOFF_LOADS)
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views in $(HANDOFF): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner," \
	  "SDC of $(HANDOFF_MODES) at each corner"

# The top's own views come from its signed-off database, which is held as it
# stands, so that the hand-off never reruns the layout. Each view is made in
# a session of its own, because a second path to the held database makes
# make follow that database's own rule back to synthesis.
.PHONY: handoff
handoff:
	for pair in $(call handoff_views,$(TOP),rpk_top); do \
	  $(MAKE) --no-print-directory -o $(TOP)/final.odb $${pair%%:*} || exit 1; \
	done
	$(MAKE) --no-print-directory handoff-files

# Release 1.1: release 1.0's partition and the ECO's top, collected by the
# release's own rule with the ECO's sign-off run and folder in place of the
# top's, under names of the release's form. Note that make handoff empties
# $(HANDOFF), and this folder with it.
HANDOFF_ECO ?= $(HANDOFF)/rpk_top_eco
HANDOFF_ECO_LOAD ?= $(BUILD)/handoff_eco_load
HANDOFF_ECO_BUILD ?= $(BUILD)/rpk_top_eco
HANDOFF_SIGNOFF_rpk_top_eco ?= $(BUILD)/signoff/rpk_top_eco
HANDOFF_ECO_SDC := $(foreach mode,$(HANDOFF_MODES),sdc/rpk_top/$(mode).sdc) sdc/rpk_top_eco/irq.sdc
HANDOFF_ECO_PORTS ?= irq

# each new port in the LEF, the Liberty of each corner, the netlist, and as
# a max delay in the constraints of each mode and corner (grep reads the
# whole joined file: with -q it stopped at the first match, and under
# pipefail awk's broken pipe failed the check)
handoff_eco_ports = for port in $(HANDOFF_ECO_PORTS); do \
    grep -Eq "^ *PIN $$port *$$" $(HANDOFF_ECO_BUILD)/views/rpk_top.lef || \
      { echo "handoff: $(HANDOFF_ECO_BUILD)/views/rpk_top.lef has no pin $$port" >&2; exit 1; }; \
    for lib in $(foreach view,slow typical fast,$(HANDOFF_ECO_BUILD)/views/rpk_top_$(view).lib); do \
      grep -Eq "pin *\( *\"?$$port\"? *\)" $$lib || { echo "handoff: $$lib has no pin $$port" >&2; exit 1; }; \
    done; \
    grep -Eq "^ *output +$$port *;" $(HANDOFF_SIGNOFF_rpk_top_eco)/layout/final.v || \
      { echo "handoff: $(HANDOFF_SIGNOFF_rpk_top_eco)/layout/final.v has no output $$port" >&2; exit 1; }; \
    for sdc in $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
      $(HANDOFF_SIGNOFF_rpk_top_eco)/timing/$(mode)/$(corner)/effective.sdc)); do \
      awk '{ if (sub(/\\$$/, "")) { line = line $$0; next } print line $$0; line = "" }' $$sdc | \
        grep -E "^set_max_delay .*get_ports \{?$$port\}?\]" > /dev/null || \
        { echo "handoff: $$sdc sets no max delay to $$port" >&2; exit 1; }; \
    done; \
  done; \
  echo "handoff: $(HANDOFF_ECO_PORTS) in the LEF, the Liberty at each corner, the netlist and each mode's constraints"

.PHONY: handoff-eco-files
handoff-eco-files:
	$(call handoff_read,rpk_top_eco,$(HANDOFF_ECO_SDC))
	$(handoff_eco_ports)
	$(MAKE) --no-print-directory handoff-files HANDOFF=$(HANDOFF_ECO) HANDOFF_LOAD=$(HANDOFF_ECO_LOAD) \
	  HANDOFF_BUILD_rpk_top=$(HANDOFF_ECO_BUILD) HANDOFF_SIGNOFF_rpk_top=$(HANDOFF_SIGNOFF_rpk_top_eco) \
	  HANDOFF_RUN_rpk_top=rpk_top_eco

# the ECO's views from its signed-off database held as it stands, as for the release
.PHONY: handoff-eco
handoff-eco:
	for pair in $(call handoff_views,$(HANDOFF_ECO_BUILD),rpk_top); do \
	  $(MAKE) --no-print-directory -o $(HANDOFF_ECO_BUILD)/final.odb $${pair%%:*} || exit 1; \
	done
	$(MAKE) --no-print-directory handoff-eco-files

# Every level from a clean checkout to GDS, release 1.1's ECO on the
# released top included, each sign-off whole, then the project's own checks
# on both tops. The partition signs off first, since the levels check of
# each top reads its run. SIGNOFF_RUN_FLAGS goes to every sign-off:
# --record writes their figures to runs/signoff.csv, to be committed.
SIGNOFF_RUN_FLAGS ?=
.PHONY: signoff
signoff: final-chan final-top sources-top
	$(SIGNOFF) run signoff/rpk_chan.toml -j $(THREADS) --out $(BUILD)/signoff_chan $(SIGNOFF_RUN_FLAGS)
	$(SIGNOFF) run signoff/rpk_top.toml -j $(THREADS) $(SIGNOFF_RUN_FLAGS)
	$(MAKE) --no-print-directory final-eco views-eco
	$(SIGNOFF) run signoff/rpk_top_eco.toml -j $(THREADS) $(SIGNOFF_RUN_FLAGS)
	@status=0; for target in own-checks eco-checks eco-own-checks; do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target: FAIL"; status=1; }; \
	done; exit $$status

.PHONY: own-checks
own-checks:
	@status=0; for target in checks check-scan check-flat-timing check-insertion check-layout; do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target: FAIL"; status=1; }; \
	done; exit $$status
