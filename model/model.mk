MODEL_DIR := build/model
MODEL_TIMEOUT := 300
MODEL_THREADS := 2
MODELS := pair_messages pair_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.pass) $(MODEL_DIR)/pair_messages_contract.fail

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a time-out, a crash or any reported error fails the run
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log
	touch $@

# the marks as the line format first placed them must still give the window counterexample
$(MODEL_DIR)/pair_messages_contract.m: model/pair_messages.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  MARK_AT_FIRST_WORD: true;/  MARK_AT_FIRST_WORD: false;/' \
	    -e 's/^  TAIL_BY_RESPONSE: true;/  TAIL_BY_RESPONSE: false;/' $< > $@
	grep -q "MARK_AT_FIRST_WORD: false" $@

$(MODEL_DIR)/pair_messages_contract.c: $(MODEL_DIR)/pair_messages_contract.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/pair_messages_contract.fail: $(MODEL_DIR)/pair_messages_contract.bin
	! timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/pair_messages_contract.log 2>&1
	grep -q "second request from the lane that opened the window" $(MODEL_DIR)/pair_messages_contract.log
	touch $@
