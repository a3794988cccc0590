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
