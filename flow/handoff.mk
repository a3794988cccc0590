# ============================================================================
# handoff.mk : views of both levels for the GPU integrator
# ============================================================================

HANDOFF_DIR  ?= $(FLOW_BUILD)/handoff
HANDOFF_WORK ?= $(FLOW_BUILD)/handoff_work

# The released top is release 1.1's: the read attribute ECO's database,
# patched on the routed top of run 98, in its own build folder. Release 1.0's
# top is handed off with HANDOFF_TOP_BUILD=$(FLOW_BUILD)/mooreite_tc,
# HANDOFF_RUN_mooreite_tc=98, HANDOFF_TOP_CONFIG=signoff/mooreite_tc.toml,
# HANDOFF_TOP_SIGNOFF=build/signoff/mooreite_tc and
# HANDOFF_TOP_STAMPS="tc_slice mooreite_tc".
HANDOFF_TOP_BUILD   ?= $(FLOW_BUILD)/mooreite_tc_eco
HANDOFF_TOP_CONFIG  ?= signoff/mooreite_tc_eco.toml
HANDOFF_TOP_SIGNOFF ?= build/signoff/mooreite_tc_eco
HANDOFF_TOP_STAMPS  ?= tc_slice mooreite_tc mooreite_tc_eco eco

# Runs of runs/ that built the final databases
HANDOFF_RUN_tc_slice    ?= 96
HANDOFF_RUN_mooreite_tc ?= 110

# $(call handoff_build,LEVEL): the build folder of a level's final database
handoff_build = $(if $(filter mooreite_tc,$(1)),$(HANDOFF_TOP_BUILD),$(FLOW_BUILD)/$(1))
# LEVEL:FOLDER pairs for the shell loops below
handoff_pairs = $(foreach level,$(handoff_levels),$(level):$(call handoff_build,$(level)))
handoff_signoff_tc_slice    = $(SIGNOFF_OUT_tc_slice)
handoff_signoff_mooreite_tc = $(HANDOFF_TOP_SIGNOFF)

handoff_levels  := tc_slice mooreite_tc
handoff_corners := slow typ fast
handoff_modes   := func shift
handoff_layers  := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

# The hand-off reads the final databases as they are. Only a missing one is
# made by the flow, because a GDS written before its database was last saved
# would otherwise be merged again. The DEF, netlist and parasitics come with
# each final database, and the steps below fail where one is missing.
handoff_inputs := $(foreach level,$(handoff_levels),$(addprefix $(call handoff_build,$(level))/final.,odb gds)) \
                  $(SLICE_LEF) $(SLICE_LIBS)
handoff_missing = $(filter-out $(wildcard $(handoff_inputs)),$(handoff_inputs))

handoff_sources = $(HANDOFF_WORK)/sources.txt
handoff_source  = echo "$(1) $(2) $(3) $(4)" >> $(handoff_sources)
handoff_label   = slice run $(HANDOFF_RUN_tc_slice) and top run $(HANDOFF_RUN_mooreite_tc)
handoff_runs    = $(foreach level,$(handoff_levels),$(level)=$(HANDOFF_RUN_$(level)))

# $(call handoff_pnr,LEVEL,SCRIPT,SETTINGS,FOLDER): a layout session on the
# final database in FOLDER
handoff_pnr = LEVEL=$(1) STAGE=handoff BUILD_DIR=$(HANDOFF_WORK)/$(1) \
	PREVIOUS=$(4)/final.odb SLICE_VIEWS=$(SLICE_VIEWS) $(3) $(call pnr_run,$(2))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

handoff: $(handoff_missing)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-layout handoff-timing-views handoff-netlists \
		handoff-parasitics handoff-constraints handoff-pins handoff-flat handoff-readback
	$(PYTHON) flow/handoff_manifest.py --dir $(HANDOFF_DIR) --sources $(handoff_sources) \
		--build $(FLOW_BUILD) --out $(HANDOFF_DIR)/MANIFEST.csv \
		--runs $(handoff_runs) --top-stamps $(HANDOFF_TOP_STAMPS) \
		--signoff $(foreach level,$(handoff_levels),$(level)=$(handoff_signoff_$(level))/report.json)

# ----------------------------------------------------------------------------
# GDS and abstracts
# ----------------------------------------------------------------------------

# The top's GDS holds the four slices. Its abstract is finished from the
# layout tool's: the L as an outline, the notch blocked as the final DEF
# blocks it, and every layer blocked but for the pin shapes.
handoff-layout:
	@mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_WORK)/views
	for pair in $(handoff_pairs); do \
		level=$${pair%%:*}; dir=$${pair#*:}; \
		cp $$dir/final.gds $(HANDOFF_DIR)/gds/$$level.gds || exit 1; \
		$(call handoff_source,gds/$$level.gds,$$level,gds,$$dir/final.gds); \
	done
	cp $(SLICE_LEF) $(HANDOFF_DIR)/lef/tc_slice.lef
	$(call handoff_source,lef/tc_slice.lef,tc_slice,lef,$(SLICE_LEF))
	$(call handoff_pnr,mooreite_tc,flow/handoff_views.tcl,FLOW_SDC_MODE=views VIEW_CORNER=slow \
		HANDOFF_OUT=$(HANDOFF_WORK)/views HANDOFF_SPEF=$(HANDOFF_TOP_BUILD)/final.slow.spef,$(HANDOFF_TOP_BUILD)) \
		> $(HANDOFF_WORK)/views_slow.log 2>&1 || { grep -E 'HANDOFF|rror' $(HANDOFF_WORK)/views_slow.log; exit 1; }
	LEF_RAW=$(HANDOFF_WORK)/views/mooreite_tc_abstract.lef LEF_DEF=$(HANDOFF_TOP_BUILD)/final.def \
	LEF_OUT=$(HANDOFF_DIR)/lef/mooreite_tc.lef LEF_LAYERS="$(handoff_layers)" \
	LEF_SUPPLY_LAYER=$(lastword $(handoff_layers)) \
		$(GDS_TOOL) -b -r flow/handoff_lef.py | tee $(HANDOFF_WORK)/lef.log; \
		grep -q '^LEF wrote' $(HANDOFF_WORK)/lef.log
	$(call handoff_source,lef/mooreite_tc.lef,mooreite_tc,lef,$(HANDOFF_TOP_BUILD)/final.odb)

# ----------------------------------------------------------------------------
# Timing views, one corner a session
# ----------------------------------------------------------------------------

# The slice's views are the flow's, which the top was built and signed off
# with. The top's slow view comes with its abstract.
handoff-timing-views: handoff-layout
	@mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/checks
	for corner in $(handoff_corners); do \
		cp $(SLICE_VIEWS)/tc_slice_$$corner.lib $(HANDOFF_DIR)/lib/ || exit 1; \
		$(call handoff_source,lib/tc_slice_$$corner.lib,tc_slice,liberty,$(SLICE_VIEWS)/tc_slice_$$corner.lib); \
	done
	for corner in $(filter-out slow,$(handoff_corners)); do \
		spef=$(HANDOFF_TOP_BUILD)/final$$([ $$corner = typ ] || echo .$$corner).spef; \
		$(call handoff_pnr,mooreite_tc,flow/handoff_views.tcl,FLOW_SDC_MODE=views VIEW_CORNER=$$corner \
			HANDOFF_OUT=$(HANDOFF_WORK)/views HANDOFF_SPEF=$$spef,$(HANDOFF_TOP_BUILD)) \
			> $(HANDOFF_WORK)/views_$$corner.log 2>&1 \
			|| { grep -E 'HANDOFF|rror' $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
	done
	for corner in $(handoff_corners); do \
		cp $(HANDOFF_WORK)/views/mooreite_tc_$$corner.lib $(HANDOFF_DIR)/lib/ || exit 1; \
		$(call handoff_source,lib/mooreite_tc_$$corner.lib,mooreite_tc,liberty,$(HANDOFF_TOP_BUILD)/final.odb); \
	done
	$(call handoff_ports,$(HANDOFF_DIR)/checks/port_timing.csv,) > $(HANDOFF_DIR)/checks/port_timing.txt; status=$$?; \
		grep -E '^PORTS (PASS|FAIL|PASSED|FAILED)' $(HANDOFF_DIR)/checks/port_timing.txt; exit $$status
	$(call handoff_source,checks/port_timing.txt,mooreite_tc,check,$(HANDOFF_DIR)/lib)
	$(call handoff_source,checks/port_timing.csv,mooreite_tc,check,$(HANDOFF_DIR)/lib)

# The top's views against the port delays of the specification. Test ports
# change only in scan shift and are held to that mode's budget, and the
# resets have a bound of their own. Transitions up to 0.15 ns cover an
# sg13g2_buf_4 driving a port, and outputs drive the specification's 15 fF.
handoff_ports = $(PYTHON) flow/handoff_ports.py --config $(HANDOFF_TOP_CONFIG) \
	--libs $(HANDOFF_DIR)/lib --clocks $(HANDOFF_WORK)/views --corners $(handoff_corners) \
	--slew 0.15 --load 0.015 --test-ports scan_en test_mode scan_in scan_out \
	--reset-ports rst_n cfg_rst_n --csv $(1) $(if $(2),--fault $(2))

# ----------------------------------------------------------------------------
# Netlists, parasitics and constraints
# ----------------------------------------------------------------------------

handoff-netlists:
	@mkdir -p $(HANDOFF_DIR)/verilog
	for pair in $(handoff_pairs); do \
		level=$${pair%%:*}; dir=$${pair#*:}; \
		cp $$dir/final.v $(HANDOFF_DIR)/verilog/$$level.v || exit 1; \
		$(call handoff_source,verilog/$$level.v,$$level,netlist,$$dir/final.v); \
	done

handoff-parasitics:
	@mkdir -p $(HANDOFF_DIR)/spef
	for pair in $(handoff_pairs); do \
		level=$${pair%%:*}; dir=$${pair#*:}; \
		LEVEL=$$level HANDOFF_SOURCE=$$dir HANDOFF_OUT=$(HANDOFF_DIR)/spef \
		SLICE_VIEWS=$(SLICE_VIEWS) $(call pnr_run,flow/handoff_spef.tcl) > $(HANDOFF_WORK)/spef_$$level.log 2>&1 \
			|| { grep -E 'HANDOFF|rror' $(HANDOFF_WORK)/spef_$$level.log; exit 1; }; \
		grep '^HANDOFF' $(HANDOFF_WORK)/spef_$$level.log; \
		for corner in $(handoff_corners); do \
			$(call handoff_source,spef/$${level}_$$corner.spef,$$level,spef,$$dir/final$$([ $$corner = typ ] || echo .$$corner).spef); \
		done; \
	done

# Each mode's constraints with the mode chosen, the port delays' reference
# register found on the routed tree at the slow corner, and nothing left
# to the sign-off command's procedures
handoff-constraints:
	@mkdir -p $(HANDOFF_DIR)/sdc
	for pair in $(handoff_pairs); do \
		level=$${pair%%:*}; dir=$${pair#*:}; \
		for mode in $(handoff_modes); do \
			$(call handoff_pnr,$$level,flow/handoff_sdc.tcl,VIEW_CORNER=slow SIGNOFF_MODE=$$mode \
				HANDOFF_SPEF=$$dir/final.slow.spef \
				HANDOFF_SDC=$(HANDOFF_DIR)/sdc/$${level}_$$mode.sdc,$$dir) \
				> $(HANDOFF_WORK)/sdc_$${level}_$$mode.log 2>&1 \
				|| { grep -E 'HANDOFF|rror' $(HANDOFF_WORK)/sdc_$${level}_$$mode.log; exit 1; }; \
			$(call handoff_source,sdc/$${level}_$$mode.sdc,$$level,sdc,constraints/$$level.sdc); \
		done; \
	done

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

handoff_pin_files := west notch_west notch_south south

handoff-pins:
	@mkdir -p $(HANDOFF_DIR)/pins
	$(PYTHON) flow/pin_order.py --def $(HANDOFF_TOP_BUILD)/final.def --out $(HANDOFF_DIR)/pins \
		> $(HANDOFF_DIR)/pins/summary.txt; status=$$?; cat $(HANDOFF_DIR)/pins/summary.txt; exit $$status
	for name in $(handoff_pin_files) summary; do \
		file=$$name.csv; [ $$name = summary ] && file=summary.txt; \
		$(call handoff_source,pins/$$file,mooreite_tc,pins,$(HANDOFF_TOP_BUILD)/final.def); \
	done

# ----------------------------------------------------------------------------
# Flat timing and the slice's budgets
# ----------------------------------------------------------------------------

handoff_flat_runs := $(foreach mode,$(handoff_modes),$(mode)_slow $(mode)_fast)

# Each mode and corner in a session of its own, on the final netlists and
# the flow's extraction of both levels
handoff-flat:
	@mkdir -p $(HANDOFF_WORK)/flat $(HANDOFF_DIR)/timing
	for run in $(handoff_flat_runs); do \
		mode=$${run%_*}; corner=$${run#*_}; \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(HANDOFF_WORK)/flat FLAT_FAULT= FLAT_ESTIMATED= \
		FLAT_SLICE_NETLIST=$(FLOW_BUILD)/tc_slice/final.v FLAT_SLICE_SPEF=$(FLOW_BUILD)/tc_slice/final.$$corner.spef \
		FLAT_TOP_NETLIST=$(HANDOFF_TOP_BUILD)/final.v FLAT_TOP_SPEF=$(HANDOFF_TOP_BUILD)/final.$$corner.spef \
			$(call pnr_run,checks/flat_timing.tcl) > $(HANDOFF_WORK)/flat/session_$$run.log 2>&1 \
			|| { grep -E 'FLAT|rror' $(HANDOFF_WORK)/flat/session_$$run.log; exit 1; }; \
		cp $(HANDOFF_WORK)/flat/classes_$$run.rpt $(HANDOFF_DIR)/timing/ || exit 1; \
		$(call handoff_source,timing/classes_$$run.rpt,both,timing,$(HANDOFF_WORK)/flat/classes_$$run.csv); \
	done
	$(PYTHON) checks/flat_budgets.py --config signoff/tc_slice.toml --sdc constraints/tc_slice.sdc \
		--dir $(HANDOFF_WORK)/flat --runs $(handoff_flat_runs) \
		--budget-table $(HANDOFF_DIR)/timing/tc_slice_budgets.rst \
		--timing-report $(HANDOFF_DIR)/timing/flat_timing.rst \
		--source "the final netlists and parasitics of $(handoff_label)" \
		> $(HANDOFF_DIR)/timing/flat_budgets.txt; status=$$?; \
		grep -E '^FLAT (FAIL|PASSED|FAILED)' $(HANDOFF_DIR)/timing/flat_budgets.txt; \
		grep -m 20 '^FLAT MISS' $(HANDOFF_DIR)/timing/flat_budgets.txt; \
		[ $$status -le 1 ] && [ -s $(HANDOFF_DIR)/timing/tc_slice_budgets.rst ] \
		&& [ -s $(HANDOFF_DIR)/timing/flat_timing.rst ]
	for file in tc_slice_budgets.rst flat_timing.rst flat_budgets.txt; do \
		$(call handoff_source,timing/$$file,both,timing,$(HANDOFF_WORK)/flat); \
	done

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

handoff_readback = CHECK_LEF=$(HANDOFF_DIR)/lef/mooreite_tc.lef CHECK_GDS=$(HANDOFF_DIR)/gds/mooreite_tc.gds \
	CHECK_MAP=$(PLATFORM_DIR)/sg13g2.map CHECK_FAULT=$(1) $(GDS_TOOL) -b -r flow/handoff_check.py

# The top's abstract and GDS read back once: outline and pins must agree.
handoff-readback: handoff-layout
	@mkdir -p $(HANDOFF_DIR)/checks
	$(call handoff_readback,) > $(HANDOFF_DIR)/checks/lef_gds.txt; status=$$?; \
		cat $(HANDOFF_DIR)/checks/lef_gds.txt; exit $$status
	$(call handoff_source,checks/lef_gds.txt,mooreite_tc,check,$(HANDOFF_DIR)/lef/mooreite_tc.lef)

# ----------------------------------------------------------------------------
# Planted faults of the hand-off's own checks
# ----------------------------------------------------------------------------

# Each check must fail on a fault planted after its inputs are read, with
# the item that the fault touches. The parasitics are checked on slow and
# fast files swapped by links, and the manifest on a list that lacks a file.
handoff-faults:
	@rm -rf $(HANDOFF_WORK)/faults
	@mkdir -p $(HANDOFF_WORK)/faults/swapped
	test -s $(HANDOFF_DIR)/MANIFEST.csv && test -s $(handoff_sources)
	if $(call handoff_readback,tests/cases/lef_gds_fault.py) > $(HANDOFF_WORK)/faults/lef_gds.txt; then \
		echo "the read-back passed a planted fault"; exit 1; fi
	grep -E '^HANDOFF FAIL pins .*first missing clk ' $(HANDOFF_WORK)/faults/lef_gds.txt
	grep -E '^HANDOFF FAIL outline ' $(HANDOFF_WORK)/faults/lef_gds.txt
	if $(call handoff_ports,$(HANDOFF_WORK)/faults/ports.csv,tests/cases/port_timing_fault.py) \
		> $(HANDOFF_WORK)/faults/ports.txt; then \
		echo "the port timing check passed a planted fault"; exit 1; fi
	grep -E '^PORTS FAIL setup/slow .* at req0_valid$$' $(HANDOFF_WORK)/faults/ports.txt
	if $(PYTHON) flow/pin_order.py --def $(HANDOFF_TOP_BUILD)/final.def --out $(HANDOFF_WORK)/faults/pins \
		--fault tests/cases/pin_order_fault.py > $(HANDOFF_WORK)/faults/pins.txt; then \
		echo "the pin order passed a planted fault"; exit 1; fi
	grep -E '^PINS FAIL groups req0 .*are split along the west edge' $(HANDOFF_WORK)/faults/pins.txt
	if LEF_RAW=$(HANDOFF_WORK)/views/mooreite_tc_abstract.lef LEF_DEF=$(HANDOFF_TOP_BUILD)/final.def \
		LEF_OUT=$(HANDOFF_WORK)/faults/mooreite_tc.lef LEF_LAYERS="$(handoff_layers)" \
		LEF_SUPPLY_LAYER=$(lastword $(handoff_layers)) LEF_FAULT=tests/cases/lef_pin_fault.py \
		$(GDS_TOOL) -b -r flow/handoff_lef.py > $(HANDOFF_WORK)/faults/lef.txt; then \
		echo "the abstract passed a planted fault"; exit 1; fi
	grep -E '^LEF ERROR 1774 signal pins in the abstract against 1775 in the DEF' $(HANDOFF_WORK)/faults/lef.txt
	ln -s $(abspath $(FLOW_BUILD))/tc_slice/final.fast.spef $(HANDOFF_WORK)/faults/swapped/final.slow.spef
	ln -s $(abspath $(FLOW_BUILD))/tc_slice/final.slow.spef $(HANDOFF_WORK)/faults/swapped/final.fast.spef
	ln -s $(abspath $(FLOW_BUILD))/tc_slice/final.spef $(HANDOFF_WORK)/faults/swapped/final.spef
	if LEVEL=tc_slice HANDOFF_SOURCE=$(HANDOFF_WORK)/faults/swapped HANDOFF_OUT=$(HANDOFF_WORK)/faults/spef \
		SLICE_VIEWS=$(SLICE_VIEWS) $(call pnr_run,flow/handoff_spef.tcl) > $(HANDOFF_WORK)/faults/spef.txt 2>&1; then \
		echo "the parasitics passed a planted fault"; exit 1; fi
	grep -E '^HANDOFF ERROR .*final.slow.spef does not carry the slow capacitance scale' $(HANDOFF_WORK)/faults/spef.txt
	grep -v '^verilog/tc_slice.v ' $(handoff_sources) > $(HANDOFF_WORK)/faults/sources.txt
	if $(PYTHON) flow/handoff_manifest.py --dir $(HANDOFF_DIR) --sources $(HANDOFF_WORK)/faults/sources.txt \
		--build $(FLOW_BUILD) --out $(HANDOFF_WORK)/faults/MANIFEST.csv \
		--runs $(handoff_runs) --top-stamps $(HANDOFF_TOP_STAMPS) \
		> $(HANDOFF_WORK)/faults/manifest.txt; then \
		echo "the manifest passed a planted fault"; exit 1; fi
	grep -E '^MANIFEST FAIL built but not listed: verilog/tc_slice.v$$' $(HANDOFF_WORK)/faults/manifest.txt

.PHONY: handoff handoff-layout handoff-timing-views handoff-netlists handoff-parasitics \
        handoff-constraints handoff-pins handoff-flat handoff-readback handoff-faults
