# ============================================================================
# Makefile : build, checks and hand-off of mooreite-tc
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include tools/gatesim.mk
include tools/sim.mk
include model/model.mk

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
LEVELS       := tc_slice mooreite_tc

# The furthest stage that the flow reaches at every level
LAST_STAGE  ?= $(lastword $(FLOW_STAGES))
PLACED      := detail_place

# ----------------------------------------------------------------------------
# Own checks on the layout and sign-off, for each level
# ----------------------------------------------------------------------------

# $(call check_run,LEVEL,DATABASE,SCRIPT,FAULT)
check_run = LEVEL=$(1) STAGE=check BUILD_DIR=$(FLOW_BUILD)/$(1) PREVIOUS=$(2) \
	SLICE_VIEWS=$(SLICE_VIEWS) RULES_FAULT=$(4) $(call pnr_run,$(3))

fault_case_tc_slice    := tests/cases/rules_fault_slice.tcl
fault_case_mooreite_tc := tests/cases/rules_fault_top.tcl
function_checks_tc_slice    := lock,design,bench,coverage,mutants
function_checks_mooreite_tc := lock,design,bench,coverage,mutants

define level_checks
rules-$(1): $(FLOW_BUILD)/$(1)/$(PLACED).odb
	$$(call check_run,$(1),$$<,checks/layout_rules.tcl,) > $(FLOW_BUILD)/$(1)/reports/rules.txt 2>&1 \
		|| { grep -E 'RULE|rror' $(FLOW_BUILD)/$(1)/reports/rules.txt; exit 1; }
	grep -E '^RULE' $(FLOW_BUILD)/$(1)/reports/rules.txt

# The rules must fail on a planted fault.
rules-fault-$(1): $(FLOW_BUILD)/$(1)/$(PLACED).odb
	if $$(call check_run,$(1),$$<,checks/layout_rules.tcl,$(fault_case_$(1))) \
		> $(FLOW_BUILD)/$(1)/reports/rules_fault.txt 2>&1; then \
		echo "layout rules passed a planted fault"; exit 1; fi
	grep -q 'RULES FAILED' $(FLOW_BUILD)/$(1)/reports/rules_fault.txt
	grep -E '^RULE FAIL' $(FLOW_BUILD)/$(1)/reports/rules_fault.txt

clean-$(1): $(FLOW_BUILD)/$(1)/$(LAST_STAGE).odb
	$$(call check_run,$(1),$$<,checks/flow_clean.tcl,) > $(FLOW_BUILD)/$(1)/reports/clean.txt 2>&1 \
		|| { grep -E 'FLOW|rror' $(FLOW_BUILD)/$(1)/reports/clean.txt; exit 1; }
	grep -E '^FLOW' $(FLOW_BUILD)/$(1)/reports/clean.txt

function-$(1):
	$(SIGNOFF) run signoff/$(1).toml --only $(function_checks_$(1)) \
		-j $(SIGNOFF_JOBS) --out build/signoff/function-$(1)

early-$(1): $(FLOW_BUILD)/$(1)/$(PLACED).odb
	$(SIGNOFF) run signoff/$(1).toml --early $(FLOW_BUILD)/$(1)/$(PLACED).def \
		-j $(SIGNOFF_JOBS) --out build/signoff/early-$(1)

signoff-$(1):
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS)

.PHONY: rules-$(1) rules-fault-$(1) clean-$(1) function-$(1) early-$(1) signoff-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: $(foreach level,$(LEVELS),function-$(level))
	$(MAKE) flow
	$(MAKE) $(foreach level,$(LEVELS),clean-$(level) rules-$(level) rules-fault-$(level) early-$(level))
	$(MAKE) equiv
	$(MAKE) gate-tests gate-faults

.PHONY: ci
