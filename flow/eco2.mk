# ============================================================================
# eco2.mk : status path ECO and slice pin buffers on the routed top of 1.1
# ============================================================================

ECO2_BUILD       ?= $(FLOW_BUILD)/eco2
ECO2_RTL_PATCHES := eco/rtl/attributes.patch eco/rtl/status.patch
ECO2_TB_PATCHES  := eco/tb/attributes.patch eco/tb/status.patch

# ----------------------------------------------------------------------------
# Patched copies of the RTL and the testbench
# ----------------------------------------------------------------------------

# Release 1.1's patch first, then the status path's, on fresh copies

# $(call eco2_sources_rules,FOLDER,PATCHES)
define eco2_sources_rules
$(ECO2_BUILD)/$(1).hash: FORCE
	@$$(call flow_stamp,$(sort $(wildcard $(1)/*.sv)) $(2))

$(ECO2_BUILD)/$(1)/applied: $(ECO2_BUILD)/$(1).hash
	rm -rf $(ECO2_BUILD)/$(1) && mkdir -p $(ECO2_BUILD)/$(1)
	cp $(1)/*.sv $(ECO2_BUILD)/$(1)/
	for patch in $(2); do \
		patch -p1 -s -d $(ECO2_BUILD) --no-backup-if-mismatch -r - < $$$$patch || exit 1; \
	done
	touch $$@

eco2-$(1): $(ECO2_BUILD)/$(1)/applied
endef
$(eval $(call eco2_sources_rules,rtl,$(ECO2_RTL_PATCHES)))
$(eval $(call eco2_sources_rules,tb,$(ECO2_TB_PATCHES)))

eco2-sources: eco2-rtl eco2-tb

.PHONY: eco2-rtl eco2-tb eco2-sources

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

ECO2_RTL_DIR := $(ECO2_BUILD)/rtl
ECO2_DIR     := $(FLOW_BUILD)/mooreite_tc_eco2
ECO2_SYNTH   := $(ECO2_DIR)/synth.v

$(ECO2_DIR)/synth.hash: FORCE $(ECO2_RTL_DIR)/applied $(synth_libs_mooreite_tc)
	@$(call flow_stamp,$(ECO2_BUILD)/rtl.hash constraints/mooreite_tc.sdc \
		$(synth_libs_mooreite_tc) $(TOOL_FILES))

$(ECO2_SYNTH): $(ECO2_DIR)/synth.hash
	@mkdir -p $(@D)/logs
	$(let RTL_DIR,$(ECO2_RTL_DIR),$(call synth_run,mooreite_tc,$@,$(ECO2_RTL_DIR)/tc_pkg.sv $(ECO2_RTL_DIR)/mooreite_tc.sv,$(synth_blackboxes_mooreite_tc),$(synth_libs_mooreite_tc),$(synth_resets_mooreite_tc))) \
		> $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }

mooreite_tc_eco2-synth: $(ECO2_SYNTH)

.PHONY: mooreite_tc_eco2-synth

# ----------------------------------------------------------------------------
# Functional patch and layout on the routed top of release 1.1
# ----------------------------------------------------------------------------

# The ECO starts from the final database of the read attribute ECO, which
# eco.mk rebuilds, and reads the top's own settings and constraints. Its
# netlist stands for the frozen design in the patch derivation, since the
# names of its cells are those of the database. The scan outputs, which
# the patched synthesis leaves tied, are driven by the chains there.
ECO2_START := $(ECO_DIR)/final

$(ECO2_DIR)/patch.tcl.hash: FORCE $(ECO2_SYNTH) $(ECO2_START).odb
	@$(call flow_stamp,$(ECO2_SYNTH) $(ECO2_START).v $(ECO_LIBERTY) flow/eco_derive.py)

$(ECO2_DIR)/patch.tcl: $(ECO2_DIR)/patch.tcl.hash
	@mkdir -p $(ECO2_DIR)/reports
	$(PYTHON) flow/eco_derive.py --frozen $(ECO2_START).v --patched $(ECO2_SYNTH) \
		--routed $(ECO2_START).v $(addprefix --liberty ,$(ECO_LIBERTY)) --prefix eco2 --inserted 'scan_out*' \
		--tcl $@.new --report $(ECO2_DIR)/reports/derive.txt && mv $@.new $@

# The slice pins whose budgets the layout of release 1.1 misses, from its
# flat timing: the least margin of each pin against its budget. The check
# fails while pins miss, so only its own errors stop the rule.
ECO2_PIN_MARGINS := $(ECO2_DIR)/pin_margins.csv
ECO2_FLAT_DIR    := $(FLOW_BUILD)/checks/eco/flat

$(ECO2_PIN_MARGINS): FORCE $(ECO_DIR)/final.odb
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory $(foreach run,$(flat_runs),$(ECO2_FLAT_DIR)/summary_$(run).csv) \
		CHECKS_BUILD=$(FLOW_BUILD)/checks/eco FLAT_TOP_LEVEL=mooreite_tc_eco
	$(call flat_judge,eco/flat,$(flat_runs)) --pins $@.new > $(@D)/pin_margins.log; \
		status=$$?; [ $$status -le 1 ] || { cat $(@D)/pin_margins.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco2_stage_script_patch := flow/eco_patch.tcl
eco2_stage_script_pins  := flow/eco_pins.tcl
eco2_stage_script_eco   := flow/eco.tcl
eco2_stage_script_last  := flow/eco_last.tcl
eco2_stage_script_final := flow/final.tcl
eco2_stage_inputs_patch := $(ECO2_DIR)/patch.tcl flow/settings/mooreite_tc_eco2.tcl
eco2_stage_inputs_pins  := $(ECO2_PIN_MARGINS) flow/settings/mooreite_tc_eco2.tcl

# $(call eco2_stage_rules,STAGE,PREVIOUS DATABASE)
define eco2_stage_rules
$(ECO2_DIR)/$(1).hash: FORCE $(2) $(eco2_stage_inputs_$(1)) $(block_inputs_mooreite_tc)
	@$$(call flow_stamp,$(2) $(eco2_stage_script_$(1)) $(eco2_stage_inputs_$(1)) flow/settings/mooreite_tc.tcl \
		constraints/mooreite_tc.sdc $(block_inputs_mooreite_tc) $$(FLOW_COMMON))

$(ECO2_DIR)/$(1).odb: $(ECO2_DIR)/$(1).hash
	@mkdir -p $(ECO2_DIR)/logs
	LEVEL=mooreite_tc ECO_LEVEL=mooreite_tc_eco2 STAGE=$(1) BUILD_DIR=$(ECO2_DIR) PREVIOUS=$(2) CLOCK_TREE=1 \
	FLOW_SDC_MODE=layout SLICE_VIEWS=$(SLICE_VIEWS) ECO_PIN_MARGINS=$(ECO2_PIN_MARGINS) \
		$$(call pnr_run,$(eco2_stage_script_$(1))) \
		> $(ECO2_DIR)/logs/$(1).log 2>&1 || { tail -20 $(ECO2_DIR)/logs/$(1).log; exit 1; }

mooreite_tc_eco2-$(1): $(ECO2_DIR)/$(1).odb
endef
eco2_stages := patch pins eco last final
flow_chain_mooreite_tc_eco2 := $(eco2_stages)
$(eval $(call eco2_stage_rules,patch,$(ECO2_START).odb))
$(eval $(call eco2_stage_rules,pins,$(ECO2_DIR)/patch.odb))
$(eval $(call eco2_stage_rules,eco,$(ECO2_DIR)/pins.odb))
$(eval $(call eco2_stage_rules,last,$(ECO2_DIR)/eco.odb))
$(eval $(call eco2_stage_rules,final,$(ECO2_DIR)/last.odb))

# The frozen check's exceptions: the new end buffers of the clock tree and
# the new flip-flops, which are new sinks, then every cell that the patch
# removed. The file is committed, and the rule shows when it is stale.
ECO2_CLOCK_SINKS := eco2_clock_buffer_* u_status_reset* u_status.rule_seen* u_axi_master.pushed* \
                    u_axi_master.first_error* u_axi_master.error_seen* u_axi_master.error_id*

eco2-except: $(ECO2_DIR)/patch.odb
	$(PYTHON) flow/eco_except.py --report $(ECO2_DIR)/reports/patch.txt \
		$(addprefix --also ,$(ECO2_CLOCK_SINKS)) --out $(ECO2_DIR)/frozen_except.toml
	diff -q $(ECO2_DIR)/frozen_except.toml signoff/mooreite_tc_eco2.frozen.toml \
		|| { echo "signoff/mooreite_tc_eco2.frozen.toml is stale: copy $(ECO2_DIR)/frozen_except.toml"; exit 1; }

.PHONY: eco2-except

gds_blocks_mooreite_tc_eco2   := $(gds_blocks_mooreite_tc)
block_inputs_mooreite_tc_eco2 := $(block_inputs_mooreite_tc)
$(eval $(call gds_rules,mooreite_tc_eco2))

mooreite_tc_eco2-flow: mooreite_tc_eco2-final mooreite_tc_eco2-gds

.PHONY: mooreite_tc_eco2-patch mooreite_tc_eco2-pins mooreite_tc_eco2-eco mooreite_tc_eco2-final mooreite_tc_eco2-gds \
	mooreite_tc_eco2-flow

# ----------------------------------------------------------------------------
# Proof of the register reset's commit
# ----------------------------------------------------------------------------

# The write term of execute that waits for the register reset's commit is
# never needed: no write is taken before that commit has started. The proof
# runs on a copy of the patched tc_regs with the properties included, and
# must fail on a copy whose write channel opens before cfg_up.
ECO2_PROOF := $(ECO2_BUILD)/proof

eco2-proof: $(ECO2_RTL_DIR)/applied
	rm -rf $(ECO2_PROOF) && mkdir -p $(ECO2_PROOF)
	cp eco/tb/formal/* $(ECO2_RTL_DIR)/tc_sync.sv $(ECO2_PROOF)/
	[ "$$(grep -c '^endmodule' $(ECO2_RTL_DIR)/tc_regs.sv)" = 1 ]
	sed '/^endmodule/i `include "reset_commit.svh"' $(ECO2_RTL_DIR)/tc_regs.sv > $(ECO2_PROOF)/tc_regs.sv
	sed -E 's/^( *(aw|w)_ready_q +<= )cfg_up & /\1/' $(ECO2_RTL_DIR)/tc_regs.sv \
		| sed '/^endmodule/i `include "reset_commit.svh"' > $(ECO2_PROOF)/tc_regs_fault.sv
	[ "$$(diff $(ECO2_PROOF)/tc_regs.sv $(ECO2_PROOF)/tc_regs_fault.sv | grep -c '^>')" = 2 ]
	cd $(ECO2_PROOF) && sby -f reset_commit.sby prove > prove.log 2>&1 \
		&& grep -q 'DONE (PASS' prove.log || { tail -5 prove.log; exit 1; }
	cd $(ECO2_PROOF) && sby -f reset_commit.sby cover > cover.log 2>&1 \
		&& grep -q 'DONE (PASS' cover.log || { tail -5 cover.log; exit 1; }
	cd $(ECO2_PROOF) && if sby -f reset_commit.sby fault > fault.log 2>&1; then \
		echo "the proof passed a planted fault"; exit 1; fi; grep -q 'DONE (FAIL' fault.log
	@echo "reset commit proof: prove PASS, cover PASS, planted fault FAIL"

.PHONY: eco2-proof

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The layout with the ECO's own cells highlighted: the status path's patch,
# the pin buffers and the stage buffers
ECO2_PICTURE_CELLS := eco2_.* u_status_reset.* u_status.rule_seen.* u_axi_master.pushed.* \
                      u_axi_master.first_error.* u_axi_master.error_seen.* u_axi_master.error_id.*

$(ECO2_DIR)/final.png: $(ECO2_DIR)/final.odb flow/eco_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO2_DIR)/final.def PICTURE_PNG=$@ \
	PICTURE_LEFS="$(SLICE_LEF)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	PICTURE_HIGHLIGHT="$(ECO2_PICTURE_CELLS)" \
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -exit flow/eco_picture.tcl > $@.log 2>&1

mooreite_tc_eco2-picture: $(ECO2_DIR)/final.png

.PHONY: mooreite_tc_eco2-picture
