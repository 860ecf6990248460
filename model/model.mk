# Protocol models (rumur), outside CI

MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300

# Each model must pass as written; each variant with an earlier rule must fail
MODEL_PASS := igr_credit igr_pipeline
MODEL_FAIL := igr_credit.early_limit igr_credit.shared_pool igr_pipeline.early_descriptor

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)

# Variants: the rule before the second review, at a size where it breaks
$(MODEL_BUILD)/igr_credit.early_limit.m: model/igr_credit.m
	mkdir -p $(MODEL_BUILD)
	sed 's/EARLY_LIMIT: false/EARLY_LIMIT: true/' $< > $@

$(MODEL_BUILD)/igr_credit.shared_pool.m: model/igr_credit.m
	mkdir -p $(MODEL_BUILD)
	sed 's/NO_RESERVE: false/NO_RESERVE: true/; s/BLOCK_COUNT: 5/BLOCK_COUNT: 3/' $< > $@

$(MODEL_BUILD)/igr_pipeline.early_descriptor.m: model/igr_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/EARLY_DESCRIPTOR: false/EARLY_DESCRIPTOR: true/' $< > $@

$(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.exe: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $@ $(MODEL_BUILD)/$*.c -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.exe
	@echo "model $*: checking, expecting no error"
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_BUILD)/$*.log 2>&1; echo "exit $$?" >> $(MODEL_BUILD)/$*.log
	@grep -E "No error found|states, .* rules fired" $(MODEL_BUILD)/$*.log
	@grep -q "No error found" $(MODEL_BUILD)/$*.log
	@touch $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.exe
	@echo "model $*: checking, expecting a counterexample"
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_BUILD)/$*.log 2>&1; echo "exit $$?" >> $(MODEL_BUILD)/$*.log
	@grep -E "failed|violated|error \"" $(MODEL_BUILD)/$*.log | grep -v "^ *thread" | head -3
	@grep -q "1 error(s) found" $(MODEL_BUILD)/$*.log
	@touch $@
