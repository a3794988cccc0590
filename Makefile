# ============================================================================
# Makefile : build, checks and hand-off of mooreite-tc
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/eco2.mk
include tools/equiv.mk
include tools/gatesim.mk
include checks/checks.mk
include flow/handoff.mk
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
# Own checks against the open items
# ----------------------------------------------------------------------------

# Each entry is KEY:TARGET:PATTERN. A failing check passes here only when
# signoff/pending lists KEY and every failing item matches PATTERN.
own_checks_flow    := checks_area:checks-area:. checks_outline:checks-outline:. \
                      checks_sources:checks-sources:. checks_flat:checks-flat:FAIL.pins/ \
                      checks_insertion:checks-insertion:.
own_checks_signoff := $(own_checks_flow) checks_current:checks-current:. checks_ir:checks-ir:.

# $(call own_check_run,ENTRIES,MAKE ARGUMENTS)
own_check_run = mkdir -p $(FLOW_BUILD)/checks/own; failed=0; \
	for entry in $(1); do \
		IFS=: read -r key target pattern <<< "$$entry"; \
		$(MAKE) --no-print-directory $$target $(2) > $(FLOW_BUILD)/checks/own/$$key.log 2>&1; status=$$?; \
		checks/pending_gate.sh $$key "$$pattern" $$status $(FLOW_BUILD)/checks/own/$$key.log || failed=1; \
	done; exit $$failed

own-checks:
	@$(call own_check_run,$(own_checks_flow),)

# The same on what the whole sign-off runs wrote, with current density and
# the IR split from their drop analysis
own-checks-signoff:
	@$(call own_check_run,$(own_checks_signoff),FLAT_SOURCE=signoff)

# The gate must refuse a listed miss that hides another failure.
own-checks-fault:
	@mkdir -p $(FLOW_BUILD)/checks/own
	printf 'OUTLINE FAIL channel/u_slice0/u_slice1 59.36 um wide\nOUTLINE FAIL notch 2 corners\n' \
		> $(FLOW_BUILD)/checks/own/gate_fault.log
	printf 'checks_outline  the notch is 10 um too deep\n' > $(FLOW_BUILD)/checks/own/gate_fault.pending
	if PENDING_FILE=$(FLOW_BUILD)/checks/own/gate_fault.pending \
		checks/pending_gate.sh checks_outline notch 1 $(FLOW_BUILD)/checks/own/gate_fault.log; then \
		echo "the pending gate passed an unlisted failure"; exit 1; fi

.PHONY: own-checks own-checks-signoff own-checks-fault

# ----------------------------------------------------------------------------
# The read attribute ECO on the routed top
# ----------------------------------------------------------------------------

# The ECO's stages run with the top's settings and constraints, so its own
# checks read them as the top's, on the ECO's databases.
ECO_DB := $(ECO_DIR)/$(lastword $(eco_stages)).odb
eco_check_run = LEVEL=mooreite_tc STAGE=check BUILD_DIR=$(ECO_DIR) PREVIOUS=$(1) \
	SLICE_VIEWS=$(SLICE_VIEWS) RULES_FAULT=$(3) $(call pnr_run,$(2))

function-mooreite_tc_eco: eco-sources
	$(SIGNOFF) run signoff/mooreite_tc_eco.toml --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_JOBS) --out build/signoff/function-mooreite_tc_eco

early-mooreite_tc_eco: $(ECO_DIR)/patch.odb
	$(SIGNOFF) run signoff/mooreite_tc_eco.toml --early $(ECO_DIR)/patch.def \
		-j $(SIGNOFF_JOBS) --out build/signoff/early-mooreite_tc_eco

rules-mooreite_tc_eco: $(ECO_DB)
	$(call eco_check_run,$<,checks/layout_rules.tcl,) > $(ECO_DIR)/reports/rules.txt 2>&1 \
		|| { grep -E 'RULE|rror' $(ECO_DIR)/reports/rules.txt; exit 1; }
	grep -E '^RULE' $(ECO_DIR)/reports/rules.txt

rules-fault-mooreite_tc_eco: $(ECO_DB)
	if $(call eco_check_run,$<,checks/layout_rules.tcl,tests/cases/rules_fault_eco.tcl) \
		> $(ECO_DIR)/reports/rules_fault.txt 2>&1; then \
		echo "layout rules passed a planted fault"; exit 1; fi
	grep -q 'RULES FAILED' $(ECO_DIR)/reports/rules_fault.txt
	grep -E '^RULE FAIL' $(ECO_DIR)/reports/rules_fault.txt

clean-mooreite_tc_eco: $(ECO_DB)
	$(call eco_check_run,$<,checks/flow_clean.tcl,) > $(ECO_DIR)/reports/clean.txt 2>&1 \
		|| { grep -E 'FLOW|rror' $(ECO_DIR)/reports/clean.txt; exit 1; }
	grep -E '^FLOW' $(ECO_DIR)/reports/clean.txt

signoff-mooreite_tc_eco:
	$(SIGNOFF) run signoff/mooreite_tc_eco.toml -j $(SIGNOFF_JOBS)

# Flat timing, insertion delay, current density and the IR split on the
# ECO's layout, with the top's limits
eco_checks_flow    := checks_flat_eco:checks-flat:FAIL.pins/ checks_insertion:checks-insertion:.
eco_checks_signoff := $(eco_checks_flow) checks_current:checks-current:. checks_ir:checks-ir:.
eco_check_args     := CHECKS_BUILD=$(FLOW_BUILD)/checks/eco FLAT_TOP_LEVEL=mooreite_tc_eco \
                      SIGNOFF_OUT_mooreite_tc=build/signoff/mooreite_tc_eco

own-checks-eco:
	@$(call own_check_run,$(eco_checks_flow),$(eco_check_args))

own-checks-signoff-eco:
	@$(call own_check_run,$(eco_checks_signoff),$(eco_check_args) FLAT_SOURCE=signoff)

# Scan flush through every chain with the ECO's lengths, and the reset
# check on the patched RTL and the ECO's netlist
eco_gate_args := GATESIM_BUILD=$(FLOW_BUILD)/gatesim/eco GATESIM_DESIGN=mooreite_tc_eco \
                 GATESIM_NETLIST_mooreite_tc=$(FLOW_BUILD)/mooreite_tc_eco/equiv/mooreite_tc_eco.v \
                 GATESIM_STITCH_mooreite_tc=$(ECO_DIR)/reports/patch.scan.txt

gate-tests-eco: eco-sources $(ECO_DIR)/patch.odb
	$(MAKE) --no-print-directory gate-flush-mooreite_tc gate-reset-rtl gate-reset-netlist \
		EQUIV_STAGE=$(lastword $(eco_stages)) $(eco_gate_args)

.PHONY: function-mooreite_tc_eco early-mooreite_tc_eco rules-mooreite_tc_eco rules-fault-mooreite_tc_eco \
	clean-mooreite_tc_eco signoff-mooreite_tc_eco own-checks-eco own-checks-signoff-eco gate-tests-eco

# ----------------------------------------------------------------------------
# The status path ECO on the routed top of release 1.1
# ----------------------------------------------------------------------------

function-mooreite_tc_eco2: eco2-sources
	$(SIGNOFF) run signoff/mooreite_tc_eco2.toml --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_JOBS) --out build/signoff/function-mooreite_tc_eco2

early-mooreite_tc_eco2: $(ECO2_DIR)/patch.odb
	$(SIGNOFF) run signoff/mooreite_tc_eco2.toml --early $(ECO2_DIR)/patch.def \
		-j $(SIGNOFF_JOBS) --out build/signoff/early-mooreite_tc_eco2

ECO2_DB := $(ECO2_DIR)/$(lastword $(eco2_stages)).odb
eco2_check_run = LEVEL=mooreite_tc STAGE=check BUILD_DIR=$(ECO2_DIR) PREVIOUS=$(1) \
	SLICE_VIEWS=$(SLICE_VIEWS) RULES_FAULT=$(3) $(call pnr_run,$(2))

rules-mooreite_tc_eco2: $(ECO2_DB)
	$(call eco2_check_run,$<,checks/layout_rules.tcl,) > $(ECO2_DIR)/reports/rules.txt 2>&1 \
		|| { grep -E 'RULE|rror' $(ECO2_DIR)/reports/rules.txt; exit 1; }
	grep -E '^RULE' $(ECO2_DIR)/reports/rules.txt

clean-mooreite_tc_eco2: $(ECO2_DB)
	$(call eco2_check_run,$<,checks/flow_clean.tcl,) > $(ECO2_DIR)/reports/clean.txt 2>&1 \
		|| { grep -E 'FLOW|rror' $(ECO2_DIR)/reports/clean.txt; exit 1; }
	grep -E '^FLOW' $(ECO2_DIR)/reports/clean.txt

signoff-mooreite_tc_eco2:
	$(SIGNOFF) run signoff/mooreite_tc_eco2.toml -j $(SIGNOFF_JOBS)

# Flat timing, insertion delay, current density and the IR split on the
# status path ECO's layout, with the top's limits. The flat check's listed
# misses are setup and budget items of func mode at the slow corner, in a
# pattern that can hold no space, bar or parenthesis.
eco2_checks_flow    := checks_flat_eco2:checks-flat:[sb][eu][td][ug][pe]t*/func_slow checks_insertion:checks-insertion:.
eco2_checks_signoff := $(eco2_checks_flow) checks_current:checks-current:. checks_ir:checks-ir:.
eco2_check_args     := CHECKS_BUILD=$(FLOW_BUILD)/checks/eco2 FLAT_TOP_LEVEL=mooreite_tc_eco2 \
                       SIGNOFF_OUT_mooreite_tc=build/signoff/mooreite_tc_eco2

own-checks-eco2:
	@$(call own_check_run,$(eco2_checks_flow),$(eco2_check_args))

# The slice's budget tables in the status path ECO's four placements, from
# the flat timing on what the whole sign-off wrote, committed as
# runs/eco2_budgets.rst
eco2-budget-tables:
	$(MAKE) --no-print-directory checks-flat-tables $(eco2_check_args) FLAT_SOURCE=signoff \
		FLAT_TABLE_SOURCE="the final netlists of the slice and of the status path ECO's top, with the parasitics that their whole sign-off runs extracted"
	{ echo '.. Generated by make eco2-budget-tables (checks/flat_budgets.py) from the flat timing'; \
	  echo '.. on the whole sign-off output of mooreite_tc_eco2. Do not edit.'; echo; \
	  cat $(FLOW_BUILD)/checks/eco2/flat/budget_tables.rst; } > runs/eco2_budgets.rst

own-checks-signoff-eco2:
	@$(call own_check_run,$(eco2_checks_signoff),$(eco2_check_args) FLAT_SOURCE=signoff)

# Scan flush through every chain with the status path ECO's lengths, and
# the reset check on the RTL with both patches and on its netlist
eco2_gate_args := GATESIM_BUILD=$(FLOW_BUILD)/gatesim/eco2 GATESIM_DESIGN=mooreite_tc_eco2 \
                  GATESIM_NETLIST_mooreite_tc=$(FLOW_BUILD)/mooreite_tc_eco2/equiv/mooreite_tc_eco2.v \
                  GATESIM_STITCH_mooreite_tc=$(ECO2_DIR)/reports/patch.scan.txt

gate-tests-eco2: eco2-sources $(ECO2_DIR)/patch.odb
	$(MAKE) --no-print-directory gate-flush-mooreite_tc gate-reset-rtl gate-reset-netlist \
		EQUIV_STAGE=$(lastword $(eco2_stages)) $(eco2_gate_args)

.PHONY: function-mooreite_tc_eco2 early-mooreite_tc_eco2 gate-tests-eco2 rules-mooreite_tc_eco2 clean-mooreite_tc_eco2 \
	signoff-mooreite_tc_eco2 own-checks-eco2 own-checks-signoff-eco2 eco2-budget-tables

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: $(foreach level,$(LEVELS),function-$(level)) function-mooreite_tc_eco
	$(MAKE) flow
	$(MAKE) $(foreach level,$(LEVELS),clean-$(level) rules-$(level) rules-fault-$(level) early-$(level))
	$(MAKE) equiv
	$(MAKE) gate-tests gate-faults
	$(MAKE) own-checks
	$(MAKE) checks-faults own-checks-fault
	$(MAKE) eco-ci
	$(MAKE) eco2-ci

# The ECO through its timing repair and final checks, its early check, the
# proof of its netlist against the patched RTL and its own checks
eco-ci:
	$(MAKE) mooreite_tc_eco-final
	$(MAKE) clean-mooreite_tc_eco rules-mooreite_tc_eco rules-fault-mooreite_tc_eco early-mooreite_tc_eco
	$(MAKE) equiv-mooreite_tc_eco
	$(MAKE) gate-tests-eco
	$(MAKE) own-checks-eco

# The status path ECO's function checks, its reset check on the RTL with
# both patches, and the proof of the register reset's commit. Its layout,
# whose pin stage alone takes half an hour, is built and checked by the
# target eco2-layout, which the whole sign-off runs.
eco2-ci: function-mooreite_tc_eco2 eco2-proof
	$(MAKE) --no-print-directory gate-reset-rtl $(eco2_gate_args)

eco2-layout:
	$(MAKE) mooreite_tc_eco2-flow
	$(MAKE) eco2-except
	$(MAKE) clean-mooreite_tc_eco2 rules-mooreite_tc_eco2 early-mooreite_tc_eco2
	$(MAKE) equiv-mooreite_tc_eco2
	$(MAKE) gate-tests-eco2
	$(MAKE) own-checks-eco2

.PHONY: ci eco-ci eco2-ci eco2-layout

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# Every level is rebuilt to GDS, signed off whole, slice first, and then the
# own checks run on what sign-off wrote. Each step runs even when an earlier
# one fails, and the target fails at the end if any did. SIGNOFF_FLAGS=--record
# also rewrites runs/signoff.csv with the figures of the run.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) flow mooreite_tc_eco-flow mooreite_tc_eco2-flow eco-sources eco2-sources
	failed=0; \
	for level in $(LEVELS) mooreite_tc_eco mooreite_tc_eco2; do \
		$(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	done; \
	$(MAKE) own-checks-signoff own-checks-signoff-eco own-checks-signoff-eco2 || failed=1; \
	$(MAKE) gate-tests gate-faults gate-tests-eco gate-tests-eco2 checks-faults own-checks-fault || failed=1; \
	$(MAKE) rules-mooreite_tc_eco rules-fault-mooreite_tc_eco rules-mooreite_tc_eco2 eco2-proof || failed=1; \
	exit $$failed

.PHONY: signoff
