# ============================================================================
# model.mk : protocol model checks (make model, make model-mutants)
# ============================================================================

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 4
MODEL_BUILD   := build/model
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 300

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

# The message model runs in three configurations of its constants. pin_all
# must fail its liveness check.
MODEL_RUNS := messages_evict messages_cross messages_pin_all bank_pipeline

MESSAGES_evict   := -e ''
MESSAGES_cross   := -e 's/^  WINDOW   : 2;/  WINDOW   : 1;/' -e 's/^  SPAN     : 1;/  SPAN     : 2;/'
MESSAGES_pin_all := -e 's/^  PIN_ALL  : false;/  PIN_ALL  : true;/'

MODEL_PASS := No error found.
MODEL_FAIL := liveness property "every accepted quad retires" violated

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

# A run passes only on the checker's own verdict, within the time limit.
# The pin_all run passes when it ends with the expected deadlock.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	@rm -f $@
	@set +e; \
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1; \
	status=$$?; \
	grep -v "states explored in\|liveness constraints proved in" $@.run > $@.part; \
	echo "wall $$(( $$(date +%s) - start )) s on $(MODEL_THREADS) threads" >> $@.part; \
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

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Every change listed in model/mutants.tsv must make its checker fail with
# the message given, and a change that leaves the model as it was fails.
model-mutants: model/mutants.tsv model/tc_messages.m model/tc_bank_pipeline.m
	@mkdir -p $(MODEL_BUILD)/mutants
	@caught=0; survived=0; \
	while IFS=$$'\t' read -r name model config expect edits; do \
		case "$$name" in ''|'#'*) continue ;; esac; \
		out=$(MODEL_BUILD)/mutants/$$name; \
		if [ $$model = messages ]; then \
			src=model/tc_messages.m; \
			[ $$config = cross ] && config_edits="$(MESSAGES_cross)" || config_edits="-e ''"; \
		else \
			src=model/tc_bank_pipeline.m; config_edits="-e ''"; \
		fi; \
		eval sed $$config_edits $$src > $$out.base.m; \
		cp $$out.base.m $$out.m; \
		IFS=$$'\t'; for edit in $$edits; do sed -i "$$edit" $$out.m; done; unset IFS; \
		if cmp -s $$out.base.m $$out.m; then \
			echo "model-mutants: $$name changes nothing"; survived=$$((survived + 1)); continue; \
		fi; \
		$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$out.c $$out.m && \
		$(MODEL_CC) $(MODEL_CFLAGS) -o $$out.checker $$out.c -lpthread || exit 1; \
		timeout $(MODEL_TIMEOUT) ./$$out.checker > $$out.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 1 ] && grep -q "$$expect" $$out.log; then \
			echo "model-mutants: $$name caught ($$expect)"; caught=$$((caught + 1)); \
		else \
			echo "model-mutants: $$name SURVIVED (exit $$status)"; survived=$$((survived + 1)); \
		fi; \
	done < model/mutants.tsv; \
	echo "$$caught passed, $$survived failed"; \
	[ $$survived -eq 0 ]

.PHONY: model model-mutants
.SECONDARY: $(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODEL_RUNS)))
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker
