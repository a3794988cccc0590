# ============================================================================
# sim.mk : testbench runs in the four-state simulator
# ============================================================================

SIM_BUILD   := build/sim
SIM_THREADS ?= 4
SIM_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAMS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_RUNS    := workload latency conflict phase miss commit reset error regs stamp rule random
SIM_LANES4  := workload latency conflict phase miss

# A run's plusargs from its name, in the shell
sim_args = $$(case $(1) in random) echo "+test=random +seed=1 +rounds=2";; *) echo "+test=$(1)";; esac)

# $(call sim_files,PACKAGE): the file list, package first, kit models as libraries
sim_files = $(1) tb/tc_tb_pkg.sv $(filter-out rtl/tc_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	$(SIM_SRAMS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SIM_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SIM_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(SIM_CELLS)/sg13g2_stdcell.v -v $(SIM_CELLS)/sg13g2_udp.v \
	tb/tc_l2_model.sv tb/tc_axil_driver.sv tb/tc_ref_model.sv tb/tc_tb.sv

# $(call sim_run,FILE LIST,RUN,LOG)
sim_run = $(SIM) sim -f $(1) +define+FUNCTIONAL --top tc_tb --threads $(SIM_THREADS) --seed 1 \
	$(call sim_args,$(2)) +period_ns=6.4516 > $(3) 2>&1 && tail -1 $(3) | grep -qx 'BENCH PASS'

# $(call sim_figures,LOG): the run's FIGURE lines, indented under its verdict
sim_figures = sed -n 's/^FIGURE /      /p' $(1)

# Every bench run, four-state, at the package's lane count
sim: $(SIM_BUILD)/files.f
	@fails=0; for run in $(SIM_RUNS); do \
		if $(call sim_run,$<,$$run,$(SIM_BUILD)/$$run.log); then echo "PASS  $$run"; \
		else echo "FAIL  $$run ($(SIM_BUILD)/$$run.log)"; fails=$$((fails + 1)); fi; \
		$(call sim_figures,$(SIM_BUILD)/$$run.log); \
	done; test $$fails -eq 0

$(SIM_BUILD)/files.f: FORCE
	@mkdir -p $(@D)
	@echo $(call sim_files,rtl/tc_pkg.sv) | tr ' ' '\n' > $@

# The same bench at four lanes, from a copy of the package; outside sign-off
sim-lanes4: $(SIM_BUILD)/lanes4/files.f
	@fails=0; for run in $(SIM_LANES4); do \
		if $(call sim_run,$<,$$run,$(SIM_BUILD)/lanes4/$$run.log); then echo "PASS  $$run at 4 lanes"; \
		else echo "FAIL  $$run at 4 lanes ($(SIM_BUILD)/lanes4/$$run.log)"; fails=$$((fails + 1)); fi; \
		$(call sim_figures,$(SIM_BUILD)/lanes4/$$run.log); \
	done; test $$fails -eq 0

$(SIM_BUILD)/lanes4/files.f: FORCE
	@mkdir -p $(@D)
	sed 's/localparam int TAP_LANES = 16;/localparam int TAP_LANES = 4;/' rtl/tc_pkg.sv > $(@D)/tc_pkg.sv
	@grep -q 'TAP_LANES = 4;' $(@D)/tc_pkg.sv
	@echo $(call sim_files,$(@D)/tc_pkg.sv) | tr ' ' '\n' > $@

.PHONY: sim sim-lanes4
