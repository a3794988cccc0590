# ============================================================================
# gatesim.mk : scan flush and reset check in the simulator
# ============================================================================

ifeq ($(FLOW_LEVELS),)
$(error tools/gatesim.mk must be included after flow/flow.mk)
endif

GATESIM_BUILD   ?= $(FLOW_BUILD)/gatesim
GATESIM_THREADS ?= 2
GATESIM_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATESIM_SRAMS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Netlists of each level's last layout stage, as the equivalence check writes
# them, and the stitch reports that give the chain lengths
GATESIM_NETLIST_tc_slice    ?= $(FLOW_BUILD)/tc_slice/equiv/tc_slice.v
GATESIM_NETLIST_mooreite_tc ?= $(FLOW_BUILD)/mooreite_tc/equiv/mooreite_tc.v
GATESIM_STITCH_tc_slice     ?= $(FLOW_BUILD)/tc_slice/reports/scan_stitch.txt
GATESIM_STITCH_mooreite_tc  ?= $(FLOW_BUILD)/mooreite_tc/reports/scan_stitch.txt

$(FLOW_BUILD)/%/reports/scan_stitch.txt: $(FLOW_BUILD)/%/scan_stitch.odb ;

gatesim_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Kit models: SRAMs in their functional form, cells as libraries
gatesim_models = $(GATESIM_SRAMS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(GATESIM_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(GATESIM_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(GATESIM_CELLS)/sg13g2_stdcell.v -v $(GATESIM_CELLS)/sg13g2_udp.v

# $(call gatesim_list,FILES): a file list, one entry a line, into $@
gatesim_list = mkdir -p $(@D) && echo $(1) $(gatesim_models) | tr ' ' '\n' > $@

# $(call gatesim_run,FILE LIST,TOP,PLUSARGS,LOG): four states from unknown,
# netlists without their specify blocks
gatesim_run = $(SIM) sim -f $(1) +define+FUNCTIONAL -nospecify --top $(2) \
	--threads $(GATESIM_THREADS) --seed 1 $(3) > $(4) 2>&1

gatesim_passed = tail -1 $(1) | grep -qx 'BENCH PASS'

FLUSH_BENCH := tests/gate/tc_scan_check.sv
FLUSH_TOP_tc_slice    := tc_slice_flush_tb
FLUSH_TOP_mooreite_tc := mooreite_tc_flush_tb
FLUSH_NETLISTS_tc_slice    := $(GATESIM_NETLIST_tc_slice)
FLUSH_NETLISTS_mooreite_tc := $(GATESIM_NETLIST_mooreite_tc) $(GATESIM_NETLIST_tc_slice)
FLUSH_REPORTS_tc_slice     := $(GATESIM_STITCH_tc_slice) $(GATESIM_NETLIST_tc_slice)
FLUSH_REPORTS_mooreite_tc  := $(FLUSH_REPORTS_tc_slice) $(GATESIM_STITCH_mooreite_tc) \
                              $(GATESIM_NETLIST_mooreite_tc)

# ----------------------------------------------------------------------------
# Scan flush, one level
# ----------------------------------------------------------------------------

define gatesim_flush
$(GATESIM_BUILD)/flush_$(1).lengths: $(FLUSH_REPORTS_$(1)) tests/gate/scan_lengths.py
	@mkdir -p $$(@D)
	python3 tests/gate/scan_lengths.py $(FLUSH_REPORTS_$(1)) > $$@.new && mv $$@.new $$@

$(GATESIM_BUILD)/flush_$(1).f: $(FLUSH_NETLISTS_$(1)) $(FLUSH_BENCH) tests/gate/$(FLUSH_TOP_$(1)).sv tools/gatesim.mk
	@$$(call gatesim_list,$(FLUSH_BENCH) tests/gate/$(FLUSH_TOP_$(1)).sv $(FLUSH_NETLISTS_$(1)))

gate-flush-$(1): $(GATESIM_BUILD)/flush_$(1).f $(GATESIM_BUILD)/flush_$(1).lengths
	$$(call gatesim_run,$$<,$(FLUSH_TOP_$(1)),$$$$(cat $(GATESIM_BUILD)/flush_$(1).lengths),$(GATESIM_BUILD)/flush_$(1).log) \
		|| { tail -30 $(GATESIM_BUILD)/flush_$(1).log; exit 1; }
	grep -E '^CHAIN' $(GATESIM_BUILD)/flush_$(1).log
	$$(call gatesim_passed,$(GATESIM_BUILD)/flush_$(1).log)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call gatesim_flush,$(level))))

# Fault cases: a netlist copy in which the wire of one chain input is joined
# to its neighbour's must fail on that chain alone, which then follows the
# neighbour's input. At the top the re-wired chain is one of the hub's.
fault_chain_tc_slice      := 2
fault_source_tc_slice     := 1
fault_passes_tc_slice     := 3
fault_chain_mooreite_tc   := 17
fault_source_mooreite_tc  := 16
fault_passes_mooreite_tc  := 20

define gatesim_flush_fault
gate-flush-fault-$(1): $(GATESIM_BUILD)/flush_$(1).f $(GATESIM_BUILD)/flush_$(1).lengths
	@mkdir -p $(GATESIM_BUILD)/fault
	python3 tests/gate/rewire_scan_in.py $(GATESIM_NETLIST_$(1)) $(GATESIM_BUILD)/fault/$(1).v \
		$(fault_chain_$(1)) $(fault_source_$(1))
	sed 's|^$(GATESIM_NETLIST_$(1))$$$$|$(GATESIM_BUILD)/fault/$(1).v|' $$< > $(GATESIM_BUILD)/fault/flush_$(1).f
	grep -qx '$(GATESIM_BUILD)/fault/$(1).v' $(GATESIM_BUILD)/fault/flush_$(1).f
	if $$(call gatesim_run,$(GATESIM_BUILD)/fault/flush_$(1).f,$(FLUSH_TOP_$(1)),$$$$(cat $(GATESIM_BUILD)/flush_$(1).lengths),$(GATESIM_BUILD)/fault/flush_$(1).log); then \
		echo "scan flush passed a re-wired chain"; exit 1; fi
	grep -E 'BROKEN|FAIL|follows' $(GATESIM_BUILD)/fault/flush_$(1).log
	grep -q '^CHAIN *$(fault_chain_$(1))  BROKEN' $(GATESIM_BUILD)/fault/flush_$(1).log
	grep -q 'follows scan_in\[$(fault_source_$(1))\]' $(GATESIM_BUILD)/fault/flush_$(1).log
	test $$$$(grep -c '^CHAIN.*PASS$$$$' $(GATESIM_BUILD)/fault/flush_$(1).log) -eq $(fault_passes_$(1))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call gatesim_flush_fault,$(level))))

gate-flush-fault: $(foreach level,$(FLOW_LEVELS),gate-flush-fault-$(level))

# ----------------------------------------------------------------------------
# Reset check of the top, RTL and netlist
# ----------------------------------------------------------------------------

RESET_BENCH := tests/gate/tc_reset_check_tb.sv

# The design whose RTL the reset check reads: the top, or the ECO's patched
# copy
GATESIM_DESIGN ?= mooreite_tc

$(GATESIM_BUILD)/reset_rtl.f: designs/$(GATESIM_DESIGN).json $(RESET_BENCH) tools/gatesim.mk
	@$(call gatesim_list,$(call gatesim_rtl,$(GATESIM_DESIGN)) $(RESET_BENCH))

$(GATESIM_BUILD)/reset_netlist.f: $(FLUSH_NETLISTS_mooreite_tc) $(RESET_BENCH) tools/gatesim.mk
	@$(call gatesim_list,$(RESET_BENCH) $(FLUSH_NETLISTS_mooreite_tc))

gate-reset-rtl gate-reset-netlist: gate-reset-%: $(GATESIM_BUILD)/reset_%.f
	$(call gatesim_run,$<,tc_reset_check_tb,,$(GATESIM_BUILD)/reset_$*.log) \
		|| { tail -30 $(GATESIM_BUILD)/reset_$*.log; exit 1; }
	sed '/: warning: /d' $(GATESIM_BUILD)/reset_$*.log
	$(call gatesim_passed,$(GATESIM_BUILD)/reset_$*.log)

# The RTL without the reset of the AXI4-Lite write response register, and a
# netlist copy with that flip-flop's reset pin tied high, must each fail on
# s_axil_bvalid.
RESET_FAULT := u_regs.b_valid_q

$(GATESIM_BUILD)/fault/reset_rtl.f: $(GATESIM_BUILD)/reset_rtl.f rtl/tc_regs.sv tests/gate/remove_reset.py
	@rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl
	python3 tests/gate/remove_reset.py rtl/tc_regs.sv $(lastword $(subst ., ,$(RESET_FAULT))) $(@D)/rtl/tc_regs.sv
	sed 's|^rtl/tc_regs.sv$$|$(@D)/rtl/tc_regs.sv|' $< > $@
	grep -qx '$(@D)/rtl/tc_regs.sv' $@

$(GATESIM_BUILD)/fault/reset_netlist.f: $(GATESIM_BUILD)/reset_netlist.f tests/gate/tie_reset.py
	@mkdir -p $(@D)
	python3 tests/gate/tie_reset.py $(GATESIM_NETLIST_mooreite_tc) $(@D)/mooreite_tc_reset.v $(RESET_FAULT)
	sed 's|^$(GATESIM_NETLIST_mooreite_tc)$$|$(@D)/mooreite_tc_reset.v|' $< > $@
	grep -qx '$(@D)/mooreite_tc_reset.v' $@

gate-reset-fault-rtl gate-reset-fault-netlist: gate-reset-fault-%: $(GATESIM_BUILD)/fault/reset_%.f
	if $(call gatesim_run,$<,tc_reset_check_tb,,$(GATESIM_BUILD)/fault/reset_$*.log); then \
		echo "reset check passed without the reset of $(RESET_FAULT)"; exit 1; fi
	grep -m 3 'is x' $(GATESIM_BUILD)/fault/reset_$*.log
	grep -q 's_axil_bvalid is x' $(GATESIM_BUILD)/fault/reset_$*.log
	grep -E '^(control|BENCH)' $(GATESIM_BUILD)/fault/reset_$*.log

gate-reset-fault: gate-reset-fault-rtl gate-reset-fault-netlist

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

gate-tests: $(foreach level,$(FLOW_LEVELS),gate-flush-$(level)) gate-reset-rtl gate-reset-netlist
gate-faults: gate-flush-fault gate-reset-fault

.PHONY: gate-tests gate-faults gate-flush-fault gate-reset-rtl gate-reset-netlist gate-reset-fault \
	gate-reset-fault-rtl gate-reset-fault-netlist \
	$(foreach level,$(FLOW_LEVELS),gate-flush-$(level) gate-flush-fault-$(level))
