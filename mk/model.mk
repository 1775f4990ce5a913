# protocol models, run by hand outside CI

MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODELS := lending pipeline ring_reset

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck \
  --pack-state off --set-capacity 1073741824 --colour off

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
model: $(MODELS:%=$(MODEL_DIR)/%.pass)
	@for name in $(MODELS); do \
	  printf '%-10s %s\n' $$name "$$(grep -E '[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$$name.log)"; \
	done

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a time-out, a crash, an error, a failed invariant or an unhit
# cover all end in a non-zero status; the summary lines are checked as well
# so that a verifier that stops early never passes
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	rm -f $@
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_DIR)/$*.log 2>&1 || \
	  { tail -n 40 $(MODEL_DIR)/$*.log; echo "model $* failed or did not finish"; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log || { echo "model $*: no clean status line"; exit 1; }
	! grep -q 'not hit' $(MODEL_DIR)/$*.log || { echo "model $*: cover not hit"; exit 1; }
	grep -E '[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log > $@

# The ring node's rule before the mend must fail on the latency, and on nothing else. A pass, a
# time-out, a crash or any other error fails the target.
RING_RESET_PREMEND_INVARIANT := latency holds the default after a main reset

.PHONY: model-ring-reset-premend

model: model-ring-reset-premend

model-ring-reset-premend: $(MODEL_DIR)/ring_reset_premend.fail
	@printf '%-10s %s\n' premend "$$(cat $<)"

$(MODEL_DIR)/ring_reset_premend.m: model/ring_reset.m | $(MODEL_DIR)
	sed 's/^  PREMEND: false;$$/  PREMEND: true;/' $< > $@
	@test "$$(grep -c '^  PREMEND: true;$$' $@)" = 1 || \
	  { echo "$@: PREMEND is not set exactly once"; rm -f $@; exit 1; }

$(MODEL_DIR)/ring_reset_premend.c: $(MODEL_DIR)/ring_reset_premend.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/ring_reset_premend.fail: $(MODEL_DIR)/ring_reset_premend.bin
	rm -f $@
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_DIR)/ring_reset_premend.log 2>&1; status=$$?; \
	  test $$status -ne 0 -a $$status -ne 124 -a $$status -lt 128 || \
	  { tail -n 40 $(MODEL_DIR)/ring_reset_premend.log; echo "model ring_reset_premend passed, timed out or crashed (status $$status)"; exit 1; }
	grep -qxF '	invariant "$(RING_RESET_PREMEND_INVARIANT)" failed' $(MODEL_DIR)/ring_reset_premend.log || \
	  { grep -A2 'following is the error' $(MODEL_DIR)/ring_reset_premend.log; echo "model ring_reset_premend did not fail on \"$(RING_RESET_PREMEND_INVARIANT)\""; exit 1; }
	grep -qxF '	1 error(s) found.' $(MODEL_DIR)/ring_reset_premend.log || { echo "model ring_reset_premend: no error count"; exit 1; }
	printf '%s, counterexample of %s clk and %s ring_clk edges\n' \
	  "$$(grep -oE '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_DIR)/ring_reset_premend.log)" \
	  "$$(sed -n '/following is the error/,/End of the error/p' $(MODEL_DIR)/ring_reset_premend.log | grep -c '^Rule "clk edge"')" \
	  "$$(sed -n '/following is the error/,/End of the error/p' $(MODEL_DIR)/ring_reset_premend.log | grep -c '^Rule "ring_clk edge"')" > $@

# The oldest crossing model, with the step of O while every FIFO is empty (STEP_WHEN_EMPTY) and
# without it. Progress is checked by the model's bounded invariants, so rumur's own deadlock check
# is off, and the rule without the step must fail on the age bound alone.
OLDEST_INVARIANT := crossing within the age bound of D
OLDEST_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection off \
  --pack-state off --set-capacity 1073741824 --colour off

.PHONY: model-oldest
.PRECIOUS: $(MODEL_DIR)/oldest_step.m $(MODEL_DIR)/oldest_no_step.m

model: model-oldest

model-oldest: $(MODEL_DIR)/oldest_step.pass $(MODEL_DIR)/oldest_no_step.fail
	@printf '%-14s %s\n' oldest_step "$$(cat $(MODEL_DIR)/oldest_step.pass)"
	@printf '%-14s %s\n' oldest_no_step "$$(cat $(MODEL_DIR)/oldest_no_step.fail)"

$(MODEL_DIR)/oldest_step.m $(MODEL_DIR)/oldest_no_step.m: model/oldest.m | $(MODEL_DIR)
	sed 's/^  STEP_WHEN_EMPTY: [a-z]*;$$/  STEP_WHEN_EMPTY: $(if $(findstring no_step,$(notdir $@)),false,true);/' $< > $@
	@test "$$(grep -c '^  STEP_WHEN_EMPTY: $(if $(findstring no_step,$(notdir $@)),false,true);$$' $@)" = 1 || \
	  { echo "$@: STEP_WHEN_EMPTY is not set exactly once"; rm -f $@; exit 1; }

$(MODEL_DIR)/oldest_step.c $(MODEL_DIR)/oldest_no_step.c: $(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(OLDEST_FLAGS) --output $@ $<

$(MODEL_DIR)/oldest_step.pass: $(MODEL_DIR)/oldest_step.bin
	rm -f $@
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_DIR)/oldest_step.log 2>&1 || \
	  { tail -n 40 $(MODEL_DIR)/oldest_step.log; echo "model oldest_step failed or did not finish"; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/oldest_step.log || { echo "model oldest_step: no clean status line"; exit 1; }
	! grep -q 'not hit' $(MODEL_DIR)/oldest_step.log || { echo "model oldest_step: cover not hit"; exit 1; }
	grep -oE '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_DIR)/oldest_step.log > $@

$(MODEL_DIR)/oldest_no_step.fail: $(MODEL_DIR)/oldest_no_step.bin
	rm -f $@
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_DIR)/oldest_no_step.log 2>&1; status=$$?; \
	  test $$status -ne 0 -a $$status -ne 124 -a $$status -lt 128 || \
	  { tail -n 40 $(MODEL_DIR)/oldest_no_step.log; echo "model oldest_no_step passed, timed out or crashed (status $$status)"; exit 1; }
	grep -qxF '	invariant "$(OLDEST_INVARIANT)" failed' $(MODEL_DIR)/oldest_no_step.log || \
	  { grep -A2 'following is the error' $(MODEL_DIR)/oldest_no_step.log; echo "model oldest_no_step did not fail on \"$(OLDEST_INVARIANT)\""; exit 1; }
	grep -qxF '	1 error(s) found.' $(MODEL_DIR)/oldest_no_step.log || { echo "model oldest_no_step: no error count"; exit 1; }
	printf '%s, counterexample of %s edges\n' \
	  "$$(grep -oE '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_DIR)/oldest_no_step.log)" \
	  "$$(sed -n '/following is the error/,/End of the error/p' $(MODEL_DIR)/oldest_no_step.log | grep -c '^Rule ')" > $@
