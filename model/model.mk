# Murphi protocol models, run by make model outside CI

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CFLAGS := -O2 -mcx16

# Runs that must find no error, and runs with a known fault that must stop on it
MODEL_CLEAN_RUNS := messages messages_two_units commit_loop
MODEL_FAULT_RUNS := messages_no_recall messages_tag_reuse commit_loop_short_wait

.PHONY: model model-force
model-force:

model: $(MODEL_CLEAN_RUNS:%=$(MODEL_OUT)/%.pass) $(MODEL_FAULT_RUNS:%=$(MODEL_OUT)/%.fail)
	@grep -H "states, " $(MODEL_CLEAN_RUNS:%=$(MODEL_OUT)/%.log)


# Model sources, as written or with one size or rule changed. A sed that
# matches nothing would leave the run identical to another, so it fails.

define model_variant
	@mkdir -p $(MODEL_OUT)
	sed $(2) $(1) > $@
	! cmp -s $(1) $@
endef

$(MODEL_OUT)/messages.m: $(MODEL_SRC)/pwo_messages.m
	@mkdir -p $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/messages_two_units.m: $(MODEL_SRC)/pwo_messages.m
	$(call model_variant,$<,-e 's/^  TWO_UNITS : false;/  TWO_UNITS : true;/')

$(MODEL_OUT)/messages_no_recall.m: $(MODEL_SRC)/pwo_messages.m
	$(call model_variant,$<,-e 's/^  TWO_UNITS : false;/  TWO_UNITS : true;/' -e 's/^  RECALL : true;/  RECALL : false;/')

$(MODEL_OUT)/messages_tag_reuse.m: $(MODEL_SRC)/pwo_messages.m
	$(call model_variant,$<,-e 's/^  TAG_WAIT : true;/  TAG_WAIT : false;/')

$(MODEL_OUT)/commit_loop.m: $(MODEL_SRC)/pwo_commit_loop.m
	@mkdir -p $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/commit_loop_short_wait.m: $(MODEL_SRC)/pwo_commit_loop.m
	$(call model_variant,$<,-e 's/^  RECALL_WAIT : 8;/  RECALL_WAIT : 2;/')


# Verifiers, kept between runs

.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread


# Checks. A time-out, a crash or a missing verifier fails either kind of run.

$(MODEL_OUT)/messages_no_recall.fail: MODEL_EXPECT := deadlock
$(MODEL_OUT)/messages_tag_reuse.fail: MODEL_EXPECT := request with a tag that is still open at the agent
$(MODEL_OUT)/commit_loop_short_wait.fail: MODEL_EXPECT := write released without ownership

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin model-force
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1 || { tail -n 60 $(MODEL_OUT)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_OUT)/$*.log
	@touch $@

$(MODEL_OUT)/%.fail: $(MODEL_OUT)/%.bin model-force
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1; test $$? -eq 1
	grep -q "$(MODEL_EXPECT)" $(MODEL_OUT)/$*.log
	@touch $@
