# ============================================================================
# eco.mk : per-slot read attribute ECO on the routed top
# ============================================================================

ECO_BUILD     ?= $(FLOW_BUILD)/eco
ECO_RTL_PATCH := eco/rtl/attributes.patch
ECO_TB_PATCH  := eco/tb/attributes.patch

# ----------------------------------------------------------------------------
# Patched copies of the RTL and the testbench
# ----------------------------------------------------------------------------

# rtl/ and tb/ hold the frozen design. Each patch is applied to a fresh copy
# whenever the content of the sources or of the patch changes.

# $(call eco_sources_rules,FOLDER,PATCH)
define eco_sources_rules
$(ECO_BUILD)/$(1).hash: FORCE
	@$$(call flow_stamp,$(sort $(wildcard $(1)/*.sv)) $(2))

$(ECO_BUILD)/$(1)/applied: $(ECO_BUILD)/$(1).hash
	rm -rf $(ECO_BUILD)/$(1) && mkdir -p $(ECO_BUILD)/$(1)
	cp $(1)/*.sv $(ECO_BUILD)/$(1)/
	patch -p1 -s -d $(ECO_BUILD) --no-backup-if-mismatch -r - < $(2)
	touch $$@

eco-$(1): $(ECO_BUILD)/$(1)/applied
endef
$(eval $(call eco_sources_rules,rtl,$(ECO_RTL_PATCH)))
$(eval $(call eco_sources_rules,tb,$(ECO_TB_PATCH)))

eco-sources: eco-rtl eco-tb

.PHONY: eco-rtl eco-tb eco-sources

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The frozen synthesis script and constraints, on the patched copy
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_SYNTH   := $(FLOW_BUILD)/mooreite_tc_eco/synth.v

$(FLOW_BUILD)/mooreite_tc_eco/synth.hash: FORCE $(ECO_RTL_DIR)/applied $(synth_libs_mooreite_tc)
	@$(call flow_stamp,$(ECO_BUILD)/rtl.hash constraints/mooreite_tc.sdc \
		$(synth_libs_mooreite_tc) $(TOOL_FILES))

$(ECO_SYNTH): $(FLOW_BUILD)/mooreite_tc_eco/synth.hash
	@mkdir -p $(@D)/logs
	$(let RTL_DIR,$(ECO_RTL_DIR),$(call synth_run,mooreite_tc,$@,$(ECO_RTL_DIR)/tc_pkg.sv $(ECO_RTL_DIR)/mooreite_tc.sv,$(synth_blackboxes_mooreite_tc),$(synth_libs_mooreite_tc),$(synth_resets_mooreite_tc))) \
		> $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }

mooreite_tc_eco-synth: $(ECO_SYNTH)

.PHONY: mooreite_tc_eco-synth

# ----------------------------------------------------------------------------
# Functional patch and layout on the routed top
# ----------------------------------------------------------------------------

# The ECO starts from the top's final database, which the frozen flow
# rebuilds, and reads the top's own settings and constraints. Its stages
# are the functional patch (placed and routed), the timing ECO and the
# final checks of the frozen flow.
ECO_DIR     := $(FLOW_BUILD)/mooreite_tc_eco
ECO_START   := $(FLOW_BUILD)/mooreite_tc/final
ECO_LIBERTY := $(SYNTH_CELL_LIB) $(SLICE_VIEWS)/tc_slice_slow.lib

$(ECO_DIR)/patch.tcl.hash: FORCE $(ECO_SYNTH) $(FLOW_BUILD)/mooreite_tc/synth.v $(ECO_START).odb
	@$(call flow_stamp,$(ECO_SYNTH) $(FLOW_BUILD)/mooreite_tc/synth.v $(ECO_START).v \
		$(ECO_LIBERTY) flow/eco_derive.py)

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.tcl.hash
	@mkdir -p $(ECO_DIR)/reports
	$(PYTHON) flow/eco_derive.py --frozen $(FLOW_BUILD)/mooreite_tc/synth.v --patched $(ECO_SYNTH) \
		--routed $(ECO_START).v $(addprefix --liberty ,$(ECO_LIBERTY)) \
		--tcl $@.new --report $(ECO_DIR)/reports/derive.txt && mv $@.new $@

eco_stage_script_patch := flow/eco_patch.tcl
eco_stage_script_eco   := flow/eco.tcl
eco_stage_script_final := flow/final.tcl
eco_stage_inputs_patch := $(ECO_DIR)/patch.tcl flow/settings/mooreite_tc_eco.tcl

# $(call eco_stage_rules,STAGE,PREVIOUS DATABASE)
define eco_stage_rules
$(ECO_DIR)/$(1).hash: FORCE $(2) $(eco_stage_inputs_$(1)) $(block_inputs_mooreite_tc)
	@$$(call flow_stamp,$(2) $(eco_stage_script_$(1)) $(eco_stage_inputs_$(1)) flow/settings/mooreite_tc.tcl \
		constraints/mooreite_tc.sdc $(block_inputs_mooreite_tc) $$(FLOW_COMMON))

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(1).hash
	@mkdir -p $(ECO_DIR)/logs
	LEVEL=mooreite_tc ECO_LEVEL=mooreite_tc_eco STAGE=$(1) BUILD_DIR=$(ECO_DIR) PREVIOUS=$(2) CLOCK_TREE=1 \
	FLOW_SDC_MODE=layout SLICE_VIEWS=$(SLICE_VIEWS) $$(call pnr_run,$(eco_stage_script_$(1))) \
		> $(ECO_DIR)/logs/$(1).log 2>&1 || { tail -20 $(ECO_DIR)/logs/$(1).log; exit 1; }

mooreite_tc_eco-$(1): $(ECO_DIR)/$(1).odb
endef
eco_stages := patch eco final
flow_chain_mooreite_tc_eco := $(eco_stages)
$(eval $(call eco_stage_rules,patch,$(ECO_START).odb))
$(eval $(call eco_stage_rules,eco,$(ECO_DIR)/patch.odb))
$(eval $(call eco_stage_rules,final,$(ECO_DIR)/eco.odb))

# GDS as at the top
gds_blocks_mooreite_tc_eco   := $(gds_blocks_mooreite_tc)
block_inputs_mooreite_tc_eco := $(block_inputs_mooreite_tc)
$(eval $(call gds_rules,mooreite_tc_eco))

mooreite_tc_eco-flow: mooreite_tc_eco-final mooreite_tc_eco-gds

.PHONY: mooreite_tc_eco-patch mooreite_tc_eco-eco mooreite_tc_eco-final mooreite_tc_eco-gds mooreite_tc_eco-flow

# The ECO's layout, the patch's cells highlighted
ECO_PICTURE_CELLS := eco_.* u_regs.g_attr.* u_commit.attr_copy.* u_axi_master.base_attr.* \
                     u_axi_master.ar_attr_q.* u_regs.w_data.[234].*

$(ECO_DIR)/final.png: $(ECO_DIR)/final.odb flow/eco_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$@ \
	PICTURE_LEFS="$(SLICE_LEF)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	PICTURE_HIGHLIGHT="$(ECO_PICTURE_CELLS)" \
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -exit flow/eco_picture.tcl > $@.log 2>&1

mooreite_tc_eco-picture: $(ECO_DIR)/final.png

.PHONY: mooreite_tc_eco-picture
