# the project's own simulation checks on release 1.1's patched rtl and bench

ECO_CHECKS := $(ECO)/checks
ECO_XPROP_BENCH := $(ECO_CHECKS)/bench/tests/xprop/xprop_tb.sv

# the four-state bench is patched in a copy, so release 1.0's check keeps its own
.PHONY: eco-checks
eco-checks: eco-src
	rm -rf $(ECO_CHECKS)/bench
	mkdir -p $(dir $(ECO_XPROP_BENCH))
	cp tests/xprop/xprop_tb.sv $(dir $(ECO_XPROP_BENCH))
	patch -s -d $(ECO_CHECKS)/bench -p1 < eco/xprop.patch
	$(MAKE) --no-print-directory check-xprop check-rate check-latency check-apb-snapshot \
	  CHECKS_DESIGN=designs/rpk_top_eco.json CHECKS=$(ECO_CHECKS) XPROP_BENCH=$(ECO_XPROP_BENCH)

# the snapshot check on top_apb without the lrst_n and prst_n mend, where it must fail
ECO_APB_FAULT := $(ECO_CHECKS)/apb_fault/top_apb.sv

.PHONY: eco-check-apb-fault
eco-check-apb-fault: eco-src
	mkdir -p $(dir $(ECO_APB_FAULT))
	cp $(ECO_SRC)/rtl/top_apb.sv $(ECO_APB_FAULT)
	patch -s -d $(dir $(ECO_APB_FAULT)) -p1 < tests/cases/apb/unmended.patch
	@if $(MAKE) --no-print-directory check-apb-snapshot CHECKS_DESIGN=designs/rpk_top_eco.json \
	  CHECKS=$(ECO_CHECKS)/apb_fault CHECKS_REPLACE=$(ECO_APB_FAULT); then \
	  echo "eco-check-apb-fault: the unmended top_apb passes, but must fail"; exit 1; fi
	@echo "eco-check-apb-fault: the unmended top_apb fails, as it must"
