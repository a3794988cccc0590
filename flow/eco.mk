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
