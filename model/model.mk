# ============================================================================
# model.mk : protocol model checks (make model)
# ============================================================================

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 4
MODEL_BUILD   := build/model
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

# Message model configurations, made from tc_messages.m by setting its
# constants. pin_all is expected to fail its liveness check.
MODEL_RUNS := messages_evict messages_cross messages_pin_all bank_pipeline

MESSAGES_evict   := -e ''
MESSAGES_cross   := -e 's/^  WINDOW   : 2;/  WINDOW   : 1;/' -e 's/^  SPAN     : 1;/  SPAN     : 2;/'
MESSAGES_pin_all := -e 's/^  PIN_ALL  : false;/  PIN_ALL  : true;/'

MODEL_PASS := No error found.
MODEL_FAIL := liveness property "every accepted quad retires" violated

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/messages_%.m: model/tc_messages.m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed $(MESSAGES_$*) $< > $@
	@test "$*" = evict || ! cmp -s $< $@ || { echo "model: no constant changed for $*"; exit 1; }

$(MODEL_BUILD)/bank_pipeline.m: model/tc_bank_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

# ----------------------------------------------------------------------------
# Checkers
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only on the checker's own verdict. The pin_all run must end
# with the deadlock that pinning every parked quad causes.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	@rm -f $@
	@set +e; \
	/usr/bin/time -f "wall %e s, memory %M KB" timeout 300 ./$< > $@.run 2>&1; \
	status=$$?; \
	grep -v "states explored in\|liveness constraints proved in" $@.run > $@.part; \
	rm -f $@.run; \
	if [ "$*" = messages_pin_all ]; then \
		if [ $$status -eq 1 ] && grep -q '$(MODEL_FAIL)' $@.part; then \
			echo "model: $* failed as expected"; mv $@.part $@; \
		else \
			echo "model: $* did not show the expected deadlock (exit $$status)"; exit 1; \
		fi; \
	else \
		if [ $$status -eq 0 ] && grep -q '$(MODEL_PASS)' $@.part; then \
			echo "model: $* passed"; mv $@.part $@; \
		else \
			echo "model: $* FAILED (exit $$status), see $@.part"; exit 1; \
		fi; \
	fi
	@grep -E "states, .* rules fired|^wall" $@

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_RUNS)))

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker
