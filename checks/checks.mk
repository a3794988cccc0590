# ============================================================================
# checks.mk : project checks across the levels, and their planted faults
# ============================================================================

CHECKS_BUILD ?= $(FLOW_BUILD)/checks
PYTHON       ?= python3

# Limits (Floorplan and Budgets, Sections 2.1, 3, 6 and 7)
INSERTION_SLICE_NS := 2.0
INSERTION_TOP_NS   := 3.1
INSERTION_FLAT_NS  := 5.1
UTILIZATION_PCT    := 62
CHANNEL_UM         := 40
IR_TOTAL_PCT       := 3.0

# A whole sign-off run of each level writes its layout, parasitics and
# drop reports here.
SIGNOFF_OUT_tc_slice    ?= build/signoff/tc_slice
SIGNOFF_OUT_mooreite_tc ?= build/signoff/mooreite_tc
signoff_corner_slow     := slow_1p08V_125C
signoff_corner_fast     := fast_1p32V_m40C

# The top's latest database, for the checks that need no routing
top_latest_db = $(lastword $(wildcard $(foreach stage,$(flow_chain_mooreite_tc),$(FLOW_BUILD)/mooreite_tc/$(stage).odb)))

# ----------------------------------------------------------------------------
# Flat timing and insertion delay
# ----------------------------------------------------------------------------

# Netlists and parasitics come from the flow's final stage (FLAT_SOURCE =
# flow) or from whole sign-off runs (signoff). FLAT_TOP = estimate takes the
# top from its latest database with estimated wires, until it is routed.
FLAT_SOURCE  ?= flow
FLAT_TOP_LEVEL ?= mooreite_tc
FLAT_TOP     ?= routed
FLAT_MODES   := func shift
FLAT_CORNERS := slow fast
flat_runs    := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

ifeq ($(FLAT_SOURCE),signoff)
flat_slice_netlist := $(SIGNOFF_OUT_tc_slice)/layout/final.v
flat_slice_spef     = $(SIGNOFF_OUT_tc_slice)/parasitics/$(signoff_corner_$(1)).spef
flat_top_netlist   := $(SIGNOFF_OUT_mooreite_tc)/layout/final.v
flat_top_spef       = $(SIGNOFF_OUT_mooreite_tc)/parasitics/$(signoff_corner_$(1)).spef
else
flat_slice_netlist := $(FLOW_BUILD)/tc_slice/final.v
flat_slice_spef     = $(call flow_spef,tc_slice,$(1))
flat_top_netlist   := $(FLOW_BUILD)/$(FLAT_TOP_LEVEL)/final.v
flat_top_spef       = $(call flow_spef,$(FLAT_TOP_LEVEL),$(1))
endif

# The flow's extraction scaled to the corner where the level has one
flow_spef = $(firstword $(wildcard $(FLOW_BUILD)/$(1)/final.$(2).spef) $(FLOW_BUILD)/$(1)/final.spef)

flat_estimated :=
flat_top_needs :=
ifeq ($(FLAT_TOP),estimate)
flat_top_netlist := $(CHECKS_BUILD)/estimate/mooreite_tc.v
flat_top_spef     = $(CHECKS_BUILD)/estimate/mooreite_tc.spef
flat_top_needs   := $(CHECKS_BUILD)/estimate/mooreite_tc.spef
flat_estimated   := 1
endif

# The estimate's wires do not depend on the corner, so one file serves both.
TOP_ESTIMATE_DB ?= $(top_latest_db)
$(CHECKS_BUILD)/estimate/mooreite_tc.spef: FORCE
	@mkdir -p $(@D)
	LEVEL=mooreite_tc STAGE=estimate BUILD_DIR=$(@D) PREVIOUS=$(TOP_ESTIMATE_DB) VIEW_CORNER=slow \
	SLICE_VIEWS=$(SLICE_VIEWS) ESTIMATE_SPEF=$@ ESTIMATE_NETLIST=$(@D)/mooreite_tc.v \
		$(call pnr_run,checks/top_estimate.tcl) > $(@D)/estimate.log 2>&1 \
		|| { grep -E 'ESTIMATE|rror' $(@D)/estimate.log; exit 1; }

# $(call flat_session,FOLDER,MODE,CORNER,FAULT)
define flat_session
$(CHECKS_BUILD)/$(1)/summary_$(2)_$(3).csv: FORCE $(flat_top_needs)
	@mkdir -p $$(@D)
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$$(@D) FLAT_FAULT=$(4) FLAT_ESTIMATED=$(flat_estimated) \
	FLAT_SLICE_NETLIST=$(flat_slice_netlist) FLAT_SLICE_SPEF=$(call flat_slice_spef,$(3)) \
	FLAT_TOP_NETLIST=$(flat_top_netlist) FLAT_TOP_SPEF=$(call flat_top_spef,$(3)) \
		$$(call pnr_run,checks/flat_timing.tcl) > $$(@D)/session_$(2)_$(3).log 2>&1 \
		|| { grep -E 'FLAT|rror' $$(@D)/session_$(2)_$(3).log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	$(eval $(call flat_session,flat,$(mode),$(corner),))))
$(eval $(call flat_session,flat_fault,func,slow,tests/cases/flat_fault.tcl))
$(eval $(call flat_session,insertion_fault,func,slow,tests/cases/insertion_fault.tcl))

flat_judge = $(PYTHON) checks/flat_budgets.py --config signoff/tc_slice.toml --sdc constraints/tc_slice.sdc \
	--dir $(CHECKS_BUILD)/$(1) --runs $(2)

insertion_judge = $(PYTHON) checks/insertion_delay.py --dir $(CHECKS_BUILD)/$(1) --corners $(2) \
	--slice-limit $(INSERTION_SLICE_NS) --top-limit $(INSERTION_TOP_NS) --flat-limit $(INSERTION_FLAT_NS)

# Every crossing path that passes its slice budgets and fails flat is listed
# in the report; the first twenty are shown.
checks-flat: $(foreach run,$(flat_runs),$(CHECKS_BUILD)/flat/summary_$(run).csv)
	$(call flat_judge,flat,$(flat_runs)) > $(CHECKS_BUILD)/flat/budgets.txt; status=$$?; \
		grep -E '^FLAT (PASS|FAIL|NOTE|WORST|PASSED|FAILED)' $(CHECKS_BUILD)/flat/budgets.txt; \
		grep -m 20 '^FLAT MISS' $(CHECKS_BUILD)/flat/budgets.txt; exit $$status

# The budget tables of the same runs, in reStructuredText, whatever the
# check's verdict
checks-flat-tables: $(foreach run,$(flat_runs),$(CHECKS_BUILD)/flat/summary_$(run).csv)
	$(call flat_judge,flat,$(flat_runs)) --budget-table $(CHECKS_BUILD)/flat/budget_tables.rst \
		--source "$(FLAT_TABLE_SOURCE)" > $(CHECKS_BUILD)/flat/budget_tables.txt; status=$$?; \
		[ $$status -le 1 ] && [ -s $(CHECKS_BUILD)/flat/budget_tables.rst ]

checks-insertion: $(foreach corner,$(FLAT_CORNERS),$(CHECKS_BUILD)/flat/summary_func_$(corner).csv)
	$(call insertion_judge,flat,$(FLAT_CORNERS)) | tee $(CHECKS_BUILD)/flat/insertion.txt; \
		exit $${PIPESTATUS[0]}

# Hub cells made ten times slower on the reset path into slice 1 fail it
# flat. The reset tree's cells also feed other slices, so the miss within
# the slices' budgets can show on the reset path of any slice (slice 0 in
# run 73, where slice 1's own part went over its bound).
checks-flat-fault: $(CHECKS_BUILD)/flat_fault/summary_func_slow.csv
	if $(call flat_judge,flat_fault,func_slow) > $(CHECKS_BUILD)/flat_fault/budgets.txt; then \
		echo "flat timing passed a planted fault"; exit 1; fi
	grep -E '^FLAT MISS setup/func_slow .*u_slice[0-3]/rst_n' $(CHECKS_BUILD)/flat_fault/budgets.txt

# A clock buffer in slice 2 that passes no edge leaves registers unclocked,
# and the slice's other clock buffers made three times slower take its tree
# over its budget.
checks-insertion-fault: $(CHECKS_BUILD)/insertion_fault/summary_func_slow.csv
	if $(call insertion_judge,insertion_fault,slow) > $(CHECKS_BUILD)/insertion_fault/insertion.txt; then \
		echo "insertion delay passed a planted fault"; exit 1; fi
	grep -E '^INSERTION FAIL clocked/slow' $(CHECKS_BUILD)/insertion_fault/insertion.txt
	grep -E '^INSERTION FAIL slice/slow .* at u_slice2/' $(CHECKS_BUILD)/insertion_fault/insertion.txt

# ----------------------------------------------------------------------------
# Slice utilization, channels and the L
# ----------------------------------------------------------------------------

AREA_DB    ?= $(FLOW_BUILD)/tc_slice/$(lastword $(flow_chain_tc_slice)).odb
OUTLINE_DB ?= $(top_latest_db)

area_run = AREA_DB=$(AREA_DB) AREA_TARGET=$(UTILIZATION_PCT) AREA_FAULT=$(1) SLICE_VIEWS=$(SLICE_VIEWS) \
	$(call pnr_run,checks/slice_area.tcl)
outline_run = OUTLINE_DB=$(OUTLINE_DB) CHANNEL_LIMIT=$(CHANNEL_UM) \
	OUTLINE_FAULT=$(1) $(call pnr_run,checks/top_outline.tcl)

checks-area:
	@mkdir -p $(CHECKS_BUILD)
	$(call area_run,) > $(CHECKS_BUILD)/area.txt 2>&1; status=$$?; \
		grep -E '^AREA|rror' $(CHECKS_BUILD)/area.txt; exit $$status

checks-outline:
	@mkdir -p $(CHECKS_BUILD)
	$(call outline_run,) > $(CHECKS_BUILD)/outline.txt 2>&1; status=$$?; \
		grep -E '^OUTLINE|rror' $(CHECKS_BUILD)/outline.txt; exit $$status

# Half the slice's cells taken away leave it under the target.
checks-area-fault:
	@mkdir -p $(CHECKS_BUILD)
	if $(call area_run,tests/cases/area_fault.tcl) > $(CHECKS_BUILD)/area_fault.txt 2>&1; then \
		echo "slice area passed a planted fault"; exit 1; fi
	grep -E '^AREA FAIL utilization' $(CHECKS_BUILD)/area_fault.txt
	grep -E '^AREA FAIL keepout' $(CHECKS_BUILD)/area_fault.txt

# Slice 1 moved 40 um east widens its channel beyond the limit, and a
# notch cut 10 um too deep breaks the L's proportions.
checks-outline-fault:
	@mkdir -p $(CHECKS_BUILD)
	if $(call outline_run,tests/cases/outline_fault.tcl) > $(CHECKS_BUILD)/outline_fault.txt 2>&1; then \
		echo "outline passed a planted fault"; exit 1; fi
	grep -E '^OUTLINE FAIL channel/u_slice0/u_slice1' $(CHECKS_BUILD)/outline_fault.txt
	if $(call outline_run,tests/cases/notch_fault.tcl) > $(CHECKS_BUILD)/notch_fault.txt 2>&1; then \
		echo "outline passed a planted fault"; exit 1; fi
	grep -E '^OUTLINE FAIL notch' $(CHECKS_BUILD)/notch_fault.txt

# ----------------------------------------------------------------------------
# Supply feed points of the top
# ----------------------------------------------------------------------------

# The GPU's grid feeds the top at the ends of its TopMetal2 straps on the
# L's outline. Sign-off reads those points from a committed file, which must
# be regenerated whenever the top's grid or outline moves.
POWER_SOURCES     := signoff/mooreite_tc.power.toml
power_sources_def  = $(FLOW_BUILD)/mooreite_tc/$(lastword $(flow_chain_mooreite_tc)).def

power-sources: $(FLOW_BUILD)/mooreite_tc/$(lastword $(flow_chain_mooreite_tc)).odb
	$(PYTHON) flow/power_sources.py $(power_sources_def) $(POWER_SOURCES)

checks-sources: $(FLOW_BUILD)/mooreite_tc/$(lastword $(flow_chain_mooreite_tc)).odb
	$(PYTHON) flow/power_sources.py --check $(power_sources_def) $(POWER_SOURCES)

# One feed point moved by 1 um makes the committed file stale.
checks-sources-fault: $(FLOW_BUILD)/mooreite_tc/$(lastword $(flow_chain_mooreite_tc)).odb
	@mkdir -p $(CHECKS_BUILD)
	sed '0,/"TopMetal2", \([0-9.]*\), \([0-9]*\)\./s//"TopMetal2", \1, 1\2./' $(POWER_SOURCES) \
		> $(CHECKS_BUILD)/sources_fault.toml
	! cmp -s $(POWER_SOURCES) $(CHECKS_BUILD)/sources_fault.toml
	if $(PYTHON) flow/power_sources.py --check $(power_sources_def) $(CHECKS_BUILD)/sources_fault.toml \
		> $(CHECKS_BUILD)/sources_fault.txt; then echo "feed points passed a planted fault"; exit 1; fi
	grep -E '^SOURCES FAIL stale' $(CHECKS_BUILD)/sources_fault.txt

.PHONY: power-sources checks-sources checks-sources-fault

# ----------------------------------------------------------------------------
# Current density and IR drop of the grids
# ----------------------------------------------------------------------------

# Currents come from a sign-off run's drop analysis, and the metal that
# carries them from the layout that the same run read.
grid_lefs_tc_slice    :=
grid_lefs_mooreite_tc := $(SLICE_LEF)

# $(call current_run,LEVEL,LAYOUT,IR FOLDER,REPORT)
current_run = GRID_DEF=$(2) GRID_SHAPES=$(basename $(4)).csv GRID_LEFS="$(grid_lefs_$(1))" \
	$(call pnr_run,checks/grid_shapes.tcl) > $(basename $(4)).log 2>&1 \
	|| { grep -E 'GRID|rror' $(basename $(4)).log; exit 1; }; \
	$(PYTHON) checks/current_density.py --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--shapes $(basename $(4)).csv --ir $(3) --level $(1) > $(4); status=$$?; \
	cat $(4); exit $$status

define current_rules
current_$(1) = $(CHECKS_BUILD)/current_$(1).txt

checks-current-$(1):
	@mkdir -p $(CHECKS_BUILD)
	$$(call current_run,$(1),$(SIGNOFF_OUT_$(1))/layout/final.def,$(SIGNOFF_OUT_$(1))/ir,$$(current_$(1)))

.PHONY: checks-current-$(1)
endef
$(foreach level,tc_slice mooreite_tc,$(eval $(call current_rules,$(level))))

checks-current: checks-current-tc_slice checks-current-mooreite_tc

checks-ir:
	$(PYTHON) checks/ir_split.py --slice-report $(SIGNOFF_OUT_tc_slice)/report.json \
		--top-report $(SIGNOFF_OUT_mooreite_tc)/report.json --slice-config signoff/tc_slice.toml \
		--top-config signoff/mooreite_tc.toml --total $(IR_TOTAL_PCT)

# A rail segment of the slice carrying 1 mA, over twice its limit, on the
# flow's own layout, so that no sign-off run is needed
current_fault_layout = $(FLOW_BUILD)/tc_slice/$(lastword $(flow_chain_tc_slice)).def
current_fault        = $(CHECKS_BUILD)/current_fault.txt

checks-current-fault:
	@mkdir -p $(CHECKS_BUILD)
	if ( $(call current_run,tc_slice,$(current_fault_layout),tests/cases/current_fault,$(current_fault)) ); then \
		echo "current density passed a planted fault"; exit 1; fi
	grep -E '^CURRENT FAIL tc_slice/VDD/Metal1 ' $(current_fault)

# Drops that fit no share and add up to more than the total
checks-ir-fault:
	@mkdir -p $(CHECKS_BUILD)
	if $(PYTHON) checks/ir_split.py --slice-report tests/cases/ir_fault_slice.json \
		--top-report tests/cases/ir_fault_top.json --slice-config signoff/tc_slice.toml \
		--top-config signoff/mooreite_tc.toml --total $(IR_TOTAL_PCT) > $(CHECKS_BUILD)/ir_fault.txt; then \
		echo "IR split passed a planted fault"; exit 1; fi
	grep -E '^IR FAIL mooreite_tc/VDD' $(CHECKS_BUILD)/ir_fault.txt
	grep -E '^IR FAIL total/VDD' $(CHECKS_BUILD)/ir_fault.txt

# ----------------------------------------------------------------------------
# Antenna ratios across the slice edge
# ----------------------------------------------------------------------------

# The kit's antenna deck with the diode credit taken layer by layer, on the
# merged GDS of a top level (about 30 minutes at 4 threads, so outside CI
# and the checks group).
# ANTENNA_LEVEL names the top's build folder: mooreite_tc_eco for release
# 1.1, mooreite_tc for run 98.
ANTENNA_LEVEL   ?= mooreite_tc_eco
ANTENNA_THREADS ?= 4
antenna_out      = $(CHECKS_BUILD)/antenna_$(ANTENNA_LEVEL)

checks-antenna: $(FLOW_BUILD)/$(ANTENNA_LEVEL)/final.gds
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) checks/antenna_strict.py --gds $< --top mooreite_tc --out $(antenna_out) \
		--threads $(ANTENNA_THREADS) > $(antenna_out).txt; status=$$?; \
		grep -E '^ANTENNA (FAIL|ERROR|NOTE|PASSED|FAILED)' $(antenna_out).txt; exit $$status

# One gate on a 400 um2 Metal1 plate with a contacted diffusion that only
# Metal2 joins: the kit's deck credits the diffusion as a diode at Metal1
# too, the strict reading must not.
antenna_fault = $(CHECKS_BUILD)/antenna_fault

checks-antenna-fault:
	@mkdir -p $(CHECKS_BUILD)
	FAULT_GDS=$(abspath $(CHECKS_BUILD))/antenna_fault.gds $(GDS_TOOL) -b -r tests/cases/antenna_strict_fault.py
	if $(PYTHON) checks/antenna_strict.py --gds $(CHECKS_BUILD)/antenna_fault.gds --top antenna_fault \
		--out $(antenna_fault) --threads 2 > $(antenna_fault).txt; then \
		echo "the strict antenna reading passed a planted fault"; exit 1; fi
	grep -E '^ANTENNA FAIL Ant.b_Metal1 1 markers$$' $(antenna_fault).txt
	grep -E '^ANTENNA FAILED$$' $(antenna_fault).txt

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

checks: checks-flat checks-insertion checks-area checks-outline checks-sources checks-current checks-ir
checks-faults: checks-flat-fault checks-insertion-fault checks-area-fault checks-outline-fault \
               checks-sources-fault checks-current-fault checks-ir-fault checks-antenna-fault

.PHONY: checks checks-faults checks-flat checks-flat-tables checks-insertion checks-flat-fault checks-insertion-fault \
        checks-area checks-outline checks-area-fault checks-outline-fault checks-current \
        checks-ir checks-current-fault checks-ir-fault checks-antenna checks-antenna-fault
