# release 1.3's model of the arbiter's oldest crossing, run by hand outside CI

MODEL_R13_DIR := build/model_release_1_3
MODEL_R13_SOURCE := eco/release_1_3/oldest.m
MODEL_R13_INVARIANT := crossing within the age bound of D

# Progress is checked by the model's bounded invariants, so rumur's own deadlock check is off.
MODEL_R13_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection off \
  --pack-state off --set-capacity 1073741824 --colour off

.PHONY: model-release-1-3
.PRECIOUS: $(MODEL_R13_DIR)/%.m $(MODEL_R13_DIR)/%.c $(MODEL_R13_DIR)/%.bin

model: model-release-1-3

model-release-1-3: $(MODEL_R13_DIR)/oldest_1_3.pass $(MODEL_R13_DIR)/oldest_1_1.fail
	@printf '%-12s %s\n' oldest_1_3 "$$(cat $(MODEL_R13_DIR)/oldest_1_3.pass)"
	@printf '%-12s %s\n' oldest_1_1 "$$(cat $(MODEL_R13_DIR)/oldest_1_1.fail)"

# one source, the rule chosen by STEP_WHEN_EMPTY: true for release 1.3, false for 1.1 and 1.2
$(MODEL_R13_DIR)/oldest_1_3.m $(MODEL_R13_DIR)/oldest_1_1.m: $(MODEL_R13_SOURCE)
	@mkdir -p $(@D)
	sed 's/^  STEP_WHEN_EMPTY: [a-z]*;$$/  STEP_WHEN_EMPTY: $(if $(findstring oldest_1_3,$(notdir $@)),true,false);/' $< > $@
	@test "$$(grep -c '^  STEP_WHEN_EMPTY: $(if $(findstring oldest_1_3,$(notdir $@)),true,false);$$' $@)" = 1 || \
	  { echo "$@: STEP_WHEN_EMPTY is not set exactly once"; rm -f $@; exit 1; }

$(MODEL_R13_DIR)/%.c: $(MODEL_R13_DIR)/%.m
	rumur $(MODEL_R13_FLAGS) --output $@ $<

$(MODEL_R13_DIR)/%.bin: $(MODEL_R13_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the new rule: no error, every cover reached
$(MODEL_R13_DIR)/oldest_1_3.pass: $(MODEL_R13_DIR)/oldest_1_3.bin
	rm -f $@
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_R13_DIR)/oldest_1_3.log 2>&1 || \
	  { tail -n 40 $(MODEL_R13_DIR)/oldest_1_3.log; echo "model oldest_1_3 failed or did not finish"; exit 1; }
	grep -q 'No error found' $(MODEL_R13_DIR)/oldest_1_3.log || { echo "model oldest_1_3: no clean status line"; exit 1; }
	! grep -q 'not hit' $(MODEL_R13_DIR)/oldest_1_3.log || { echo "model oldest_1_3: cover not hit"; exit 1; }
	grep -oE '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_R13_DIR)/oldest_1_3.log > $@

# The old rule must fail, and on the age bound alone: a pass, a time-out, a crash or any other
# error fails the target.
$(MODEL_R13_DIR)/oldest_1_1.fail: $(MODEL_R13_DIR)/oldest_1_1.bin
	rm -f $@
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_R13_DIR)/oldest_1_1.log 2>&1; status=$$?; \
	  test $$status -ne 0 -a $$status -ne 124 -a $$status -lt 128 || \
	  { tail -n 40 $(MODEL_R13_DIR)/oldest_1_1.log; echo "model oldest_1_1 passed, timed out or crashed (status $$status)"; exit 1; }
	grep -qxF '	invariant "$(MODEL_R13_INVARIANT)" failed' $(MODEL_R13_DIR)/oldest_1_1.log || \
	  { grep -A2 'following is the error' $(MODEL_R13_DIR)/oldest_1_1.log; echo "model oldest_1_1 did not fail on \"$(MODEL_R13_INVARIANT)\""; exit 1; }
	grep -qxF '	1 error(s) found.' $(MODEL_R13_DIR)/oldest_1_1.log || { echo "model oldest_1_1: no error count"; exit 1; }
	printf '%s, counterexample of %s edges\n' \
	  "$$(grep -oE '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_R13_DIR)/oldest_1_1.log)" \
	  "$$(sed -n '/following is the error/,/End of the error/p' $(MODEL_R13_DIR)/oldest_1_1.log | grep -c '^Rule ')" > $@
