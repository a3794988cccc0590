# ============================================================================
# Makefile : build, checks and hand-off of mooreite-tc
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include model/model.mk

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
LEVELS       := tc_slice mooreite_tc

# The furthest stage that the flow reaches at every level
LAST_STAGE  ?= $(lastword $(FLOW_STAGES))
PLACED      := detail_place

# ----------------------------------------------------------------------------
# Own checks on the layout
# ----------------------------------------------------------------------------

# $(call check_run,LEVEL,DATABASE,SCRIPT,FAULT)
check_run = LEVEL=$(1) STAGE=check BUILD_DIR=$(FLOW_BUILD)/$(1) PREVIOUS=$(2) \
	SLICE_VIEWS=$(SLICE_VIEWS) RULES_FAULT=$(4) $(call pnr_run,$(3))

rules-%: $(FLOW_BUILD)/%/$(PLACED).odb
	$(call check_run,$*,$<,checks/layout_rules.tcl,) > $(FLOW_BUILD)/$*/reports/rules.txt 2>&1 \
		|| { grep -E 'RULE|rror' $(FLOW_BUILD)/$*/reports/rules.txt; exit 1; }
	grep -E '^RULE' $(FLOW_BUILD)/$*/reports/rules.txt

# The rules must fail on a planted fault.
rules-fault-%: $(FLOW_BUILD)/%/$(PLACED).odb
	if $(call check_run,$*,$<,checks/layout_rules.tcl,tests/cases/rules_fault_$(subst mooreite_tc,top,$(subst tc_slice,slice,$*)).tcl) \
		> $(FLOW_BUILD)/$*/reports/rules_fault.txt 2>&1; then \
		echo "layout rules passed a planted fault"; exit 1; fi
	grep -q 'RULES FAILED' $(FLOW_BUILD)/$*/reports/rules_fault.txt
	grep -E '^RULE FAIL' $(FLOW_BUILD)/$*/reports/rules_fault.txt

clean-%: $(FLOW_BUILD)/%/$(LAST_STAGE).odb
	$(call check_run,$*,$<,checks/flow_clean.tcl,) > $(FLOW_BUILD)/$*/reports/clean.txt 2>&1 \
		|| { grep -E 'FLOW|rror' $(FLOW_BUILD)/$*/reports/clean.txt; exit 1; }
	grep -E '^FLOW' $(FLOW_BUILD)/$*/reports/clean.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench$(FUNCTION_EXTRA_$*) \
		-j $(SIGNOFF_JOBS) --out build/signoff/function-$*

FUNCTION_EXTRA_mooreite_tc := ,coverage,mutants

early-%: $(FLOW_BUILD)/%/$(PLACED).odb
	$(SIGNOFF) run signoff/$*.toml --early $(FLOW_BUILD)/$*/$(PLACED).def \
		-j $(SIGNOFF_JOBS) --out build/signoff/early-$*

signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: $(foreach level,$(LEVELS),function-$(level))
	$(MAKE) flow
	$(MAKE) $(foreach level,$(LEVELS),clean-$(level) rules-$(level) rules-fault-$(level) early-$(level))
	$(MAKE) equiv

.PHONY: ci $(foreach level,$(LEVELS),function-$(level) early-$(level) signoff-$(level) \
        rules-$(level) rules-fault-$(level) clean-$(level))
