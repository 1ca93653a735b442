# Protocol model checks

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off

# Configurations set constants of one model file. The reset configuration
# has two runs to stay within the time limit.
msg_base_FILE := model/retire_msg.m
msg_base_SET :=
msg_reset_FILE := model/retire_msg.m
msg_reset_SET := RESET_ALLOWED=true RUN_COUNT=2
msg_mbist_FILE := model/retire_msg.m
msg_mbist_SET := MBIST_ALLOWED=true
msg_steady_FILE := model/retire_msg.m
msg_steady_SET := STEADY=true
pipe_base_FILE := model/retire_pipe.m
pipe_base_SET :=

# Each bad configuration must fail with the given message
bad_free_tag_only_FILE := model/retire_msg.m
bad_free_tag_only_SET := FREE_RULE=2 ADVANCE_WITHOUT_REPLACE=true
bad_free_tag_only_EXPECT := held run is never free
bad_free_all_epochs_FILE := model/retire_msg.m
bad_free_all_epochs_SET := FREE_RULE=1 STEADY=true
bad_free_all_epochs_EXPECT := queue never grows under steady traffic
bad_enable_early_FILE := model/retire_msg.m
bad_enable_early_SET := RESET_ALLOWED=true ENABLE_WAITS_FOR_EVENTS=false
bad_enable_early_EXPECT := count below zero
bad_mbist_early_FILE := model/retire_msg.m
bad_mbist_early_SET := MBIST_ALLOWED=true MBIST_WAITS_FOR_EVENTS=false
bad_mbist_early_EXPECT := count below zero\|fetch reads another template
bad_saturate_FILE := model/retire_msg.m
bad_saturate_SET := SATURATED_NEVER_IDLE=false
bad_saturate_EXPECT := held run is never free
bad_pipe_short_drain_FILE := model/retire_pipe.m
bad_pipe_short_drain_SET := DRAIN_CYCLES=2
bad_pipe_short_drain_EXPECT := held run is never free
bad_pipe_epoch_first_FILE := model/retire_pipe.m
bad_pipe_epoch_first_SET := SWEEP_BEFORE_ADVANCE=false
bad_pipe_epoch_first_EXPECT := old descriptor carries the old epoch

MODEL_GOOD := msg_base msg_reset msg_mbist msg_steady pipe_base
MODEL_BAD := bad_free_tag_only bad_free_all_epochs bad_enable_early bad_mbist_early bad_saturate bad_pipe_short_drain bad_pipe_epoch_first

model: $(MODEL_GOOD:%=$(MODEL_BUILD)/%.pass)
model-bad: $(MODEL_BAD:%=$(MODEL_BUILD)/%.fails)
.PHONY: model model-bad

.SECONDEXPANSION:
.SECONDARY:

# Write one configuration by replacing constant lines
$(MODEL_BUILD)/%.m: $$($$*_FILE) model/model.mk
	@mkdir -p $(MODEL_BUILD)
	@echo "model: configure $* ($($*_SET))"
	@cp $< $@.tmp
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : " $@.tmp || { echo "model: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name : .*;/  $$name : $$value;/" $@.tmp; \
	done
	@mv $@.tmp $@

# Generate and compile the checker
$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.m
	@echo "model: generate $*"
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $@ $(MODEL_BUILD)/$*.c -lpthread

# Run a configuration that must hold
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@echo "model: check $* (limit $(MODEL_SECONDS) s)"
	@rm -f $@
	@status=0; timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v "states explored" $(MODEL_BUILD)/$*.log | tail -n 8; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* FAIL (exit $$status)"; exit 1; \
	fi
	@echo "model: $* PASS"
	@touch $@

# Run a configuration that must fail with its message
$(MODEL_BUILD)/%.fails: $(MODEL_BUILD)/%.bin
	@echo "model: check $* fails with '$($*_EXPECT)'"
	@rm -f $@
	@status=0; timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v "states explored" $(MODEL_BUILD)/$*.log | grep -E "rror|failed|Status" | head -n 4; \
	if [ $$status -eq 124 ] || ! grep -q "$($*_EXPECT)" $(MODEL_BUILD)/$*.log || grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* did not fail as expected (exit $$status)"; exit 1; \
	fi
	@echo "model: $* fails as expected"
	@touch $@
