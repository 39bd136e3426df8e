MODEL_DIR := $(BUILD)/model
RUMUR_FLAGS := --threads 2 --deadlock-detection off --colour off
MODEL_CC := cc -O2 -mcx16
MODEL_TIME_LIMIT := 300
MODELS := handle_protocol reserve_pipeline reserve_pipeline_five

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.pass)

# the pipeline model at five pairs, the smallest count at which one parity of free pairs can run out
$(MODEL_DIR)/reserve_pipeline_five.m: formal/reserve_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  PAIRS: 3;/  PAIRS: 5;/' \
	    -e 's/^  DEPTH: 4;/  DEPTH: 3;/' \
	    -e 's/^  DUPLICATES: true;/  DUPLICATES: false;/' \
	    -e 's/^  SINGLE_COPIES: true;/  SINGLE_COPIES: false;/' \
	    -e 's/^  DRAIN_CHECK: true;/  DRAIN_CHECK: false;/' $< > $@
	test $$(grep -c -e '^  PAIRS: 5;' -e '^  DEPTH: 3;' -e '^  DUPLICATES: false;' \
	    -e '^  SINGLE_COPIES: false;' -e '^  DRAIN_CHECK: false;' $@) -eq 5

$(MODEL_DIR)/%.m: formal/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found: apt-get install rumur"; exit 1; }
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# a run passes only when the checker exits cleanly within the limit and says so
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.checker
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/$*: /' | tee $@
