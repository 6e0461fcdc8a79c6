# PROTOCOL MODELS
# The message model is run twice: the full link depth for the invariants,
# and one frame in flight for the liveness property, whose proof in rumur
# does not finish at the full depth.

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model
model: $(MODEL_DIR)/messages_safety.log $(MODEL_DIR)/messages_live.log $(MODEL_DIR)/reorder.log

$(MODEL_DIR)/messages_safety.m: model/messages.m
	mkdir -p $(MODEL_DIR)
	sed '/^-- DEADLOCK/,$$d' $< > $@

$(MODEL_DIR)/messages_live.m: model/messages.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  LINK_DEPTH: 2;/  LINK_DEPTH: 1;/' -e 's/^  FLIGHT: 2;/  FLIGHT: 1;/' $< > $@
	grep -q '^  FLIGHT: 1;' $@

$(MODEL_DIR)/reorder.m: model/reorder.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

MODEL_DEADLOCK_messages_safety := off
MODEL_DEADLOCK_messages_live := off
MODEL_DEADLOCK_reorder := stuttering

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) $< --output $(MODEL_DIR)/$*.c
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $@.run 2>&1 || (tail -60 $@.run; exit 1)
	grep -q 'No error found' $@.run
	mv $@.run $@
	grep -E 'states, .* rules fired' $@
