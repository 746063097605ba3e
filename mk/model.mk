# protocol models, run outside CI

BUILD ?= build
THREADS ?= 4
RUMUR ?= rumur
MODEL_SRC ?= model/murphi
MODEL_DIR ?= $(BUILD)/model
MODELS := rpk_msg rpk_release

# the message model drains through stuck-state detection, and the release
# model, whose clock always ticks, through stuttering detection
MODEL_DEADLOCK_rpk_msg := stuck
MODEL_DEADLOCK_rpk_release := stuttering

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --quiet --threads $(THREADS) \
	  --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on a failed property, deadlock or unreached
# cover, and a run that ends without its closing line fails as well
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	rm -f $@
	if ! $< > $@.run 2>&1; then tail -n 80 $@.run; exit 1; fi
	grep -q "No error found" $@.run
	mv $@.run $@
	@grep -h "cover\|states, " $@
