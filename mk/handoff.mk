# hand-off views of both levels, each from its own build
HANDOFF ?= $(BUILD)/handoff
HANDOFF_MODES := func_f func_r shift

handoff_level = mkdir -p $(HANDOFF)/$(1) && \
  cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds && \
  cp $(2)/views/$(1).lef $(2)/views/$(1).v $(2)/views/$(1).spef $(HANDOFF)/$(1)/ && \
  cp $(addprefix $(2)/views/$(1)_,slow.lib typical.lib fast.lib) $(HANDOFF)/$(1)/ && \
  mkdir -p $(HANDOFF)/$(1)/sdc && cp sdc/$(1)/*.sdc $(HANDOFF)/$(1)/sdc/

.PHONY: handoff
handoff: final-chan views-chan final-top views-top
	rm -rf $(HANDOFF)
	$(call handoff_level,rpk_chan,$(CHAN))
	$(call handoff_level,rpk_top,$(TOP))
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views in $(HANDOFF): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of $(HANDOFF_MODES)"

# Every level from a clean checkout to GDS, each sign-off whole, then the
# project's own checks. The partition signs off first, since the top's
# levels check reads its run.
.PHONY: signoff
signoff: final-chan final-top sources-top
	$(SIGNOFF) run signoff/rpk_chan.toml -j $(THREADS) --out $(BUILD)/signoff_chan
	$(SIGNOFF) run signoff/rpk_top.toml -j $(THREADS)
	$(MAKE) --no-print-directory own-checks

.PHONY: own-checks
own-checks:
	@status=0; for target in checks check-scan check-flat-timing check-insertion check-layout; do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target: FAIL"; status=1; }; \
	done; exit $$status
