# ============================================================================
# flow.mk : synthesis and layout stages of both levels
# ============================================================================

# A stage runs again when the content of its inputs changes. Each stage has
# a hash stamp that is rewritten only when the hash differs, so dates alone
# never start a run.

FLOW_BUILD  ?= build
FLOW_LEVELS := tc_slice mooreite_tc

# Stages of each level in order, and those that run behind the clock tree
flow_chain_tc_slice      := floorplan scan_swap grid global_place scan_stitch detail_place \
                            cts port_diodes global_route detail_route antenna fill eco final
flow_chain_mooreite_tc   := floorplan scan_swap grid global_place scan_stitch detail_place \
                            cts diodes global_route detail_route antenna fill eco final
flow_clocked_tc_slice    := port_diodes global_route detail_route antenna fill eco final
flow_clocked_mooreite_tc := diodes global_route detail_route antenna fill eco final
FLOW_STAGES := $(flow_chain_tc_slice) $(filter-out $(flow_chain_tc_slice),$(flow_chain_mooreite_tc))

# The checks and the equivalence proof of each level read its last stage.
# Their rules are made in a loop over the levels whose variable is level.
LAST_STAGE  = $(lastword $(flow_chain_$(level)))
EQUIV_STAGE = $(lastword $(flow_chain_$(level)))

# Packages are read first. Every other module is found in rtl/ by its name.
RTL_DIR      ?= rtl
RTL_PACKAGES ?= $(RTL_DIR)/tc_pkg.sv $(filter-out $(RTL_DIR)/tc_pkg.sv,$(wildcard $(RTL_DIR)/*_pkg.sv))
RTL_HASHED   ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
rtl_files     = $(RTL_PACKAGES) $(RTL_DIR)/$(1).sv

# Settings and scripts that every stage reads
FLOW_COMMON = flow/flow.mk flow/open.tcl flow/settings/platform.tcl flow/settings/outline.tcl \
              $(TOOL_FILES)

# $(call flow_stamp,FILES): hash of the files and tool versions into $@
flow_stamp = mkdir -p $(@D) && { sha1sum $(1); echo "$(TOOL_VERSIONS)"; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Slice views for the top
SLICE_VIEWS      := $(FLOW_BUILD)/tc_slice/views
SLICE_VIEW_STAGE ?= final
SLICE_LEF        := $(SLICE_VIEWS)/tc_slice.lef
SLICE_LIBS       := $(SLICE_VIEWS)/tc_slice_slow.lib $(SLICE_VIEWS)/tc_slice_typ.lib \
                    $(SLICE_VIEWS)/tc_slice_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth_blackboxes_tc_slice    :=
synth_blackboxes_mooreite_tc := tc_slice
synth_libs_tc_slice          :=
synth_libs_mooreite_tc       := $(SLICE_VIEWS)/tc_slice_slow.lib
synth_resets_tc_slice        := rst_n
synth_resets_mooreite_tc     := rst_n cfg_rst_n

define synth_rules
$(FLOW_BUILD)/$(1)/synth.hash: FORCE $(synth_libs_$(1))
	@$$(call flow_stamp,$$(RTL_HASHED) constraints/$(1).sdc $(synth_libs_$(1)) $$(TOOL_FILES))

$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/synth.hash
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	$$(call synth_run,$(1),$$@,$$(call rtl_files,$(1)),$(synth_blackboxes_$(1)),$(synth_libs_$(1)),$(synth_resets_$(1))) \
		> $(FLOW_BUILD)/$(1)/logs/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/synth.log; exit 1; }

$(1)-synth: $(FLOW_BUILD)/$(1)/synth.v
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call synth_rules,$(level))))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Floorplan and power grid are drawn for each level, and the other stages
# serve both.
stage_script = $(if $(filter floorplan grid,$(2)),flow/$(2)_$(1).tcl,flow/$(2).tcl)

block_inputs_tc_slice    :=
block_inputs_mooreite_tc := $(SLICE_LEF) $(SLICE_LIBS)

# $(call stage_rules,LEVEL,STAGE,PREVIOUS)
define stage_rules
$(FLOW_BUILD)/$(1)/$(2).hash: FORCE $(FLOW_BUILD)/$(1)/$(3) $(block_inputs_$(1))
	@$$(call flow_stamp,$(FLOW_BUILD)/$(1)/$(3) $(call stage_script,$(1),$(2)) \
		flow/settings/$(1).tcl constraints/$(1).sdc $(block_inputs_$(1)) $$(FLOW_COMMON))

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).hash
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(FLOW_BUILD)/$(1) PREVIOUS=$(FLOW_BUILD)/$(1)/$(3) \
	CLOCK_TREE=$(if $(filter $(2),$(flow_clocked_$(1))),1,0) \
	FLOW_SDC_MODE=layout SLICE_VIEWS=$(SLICE_VIEWS) \
		$$(call pnr_run,$(call stage_script,$(1),$(2))) \
		> $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1; }

$(1)-$(2): $(FLOW_BUILD)/$(1)/$(2).odb
endef

# $(call chain_rules,LEVEL,STAGES,PREVIOUS): each stage reads the database
# of the one before
define chain_rules
$(if $(2),$(call stage_rules,$(1),$(firstword $(2)),$(3))
$(call chain_rules,$(1),$(wordlist 2,$(words $(2)),$(2)),$(firstword $(2)).odb))
endef

define level_rules
$(call chain_rules,$(1),$(flow_chain_$(1)),synth.v)
$(1)-flow: $(1)-$(lastword $(flow_chain_$(1))) $(if $(filter final,$(flow_chain_$(1))),$(1)-gds)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/tc_slice/views.hash: FORCE $(FLOW_BUILD)/tc_slice/$(SLICE_VIEW_STAGE).odb
	@$(call flow_stamp,$(FLOW_BUILD)/tc_slice/$(SLICE_VIEW_STAGE).odb flow/views.tcl \
		flow/settings/tc_slice.tcl constraints/tc_slice.sdc $(FLOW_COMMON))

$(SLICE_LEF) $(SLICE_LIBS) &: $(FLOW_BUILD)/tc_slice/views.hash
	@mkdir -p $(SLICE_VIEWS) $(FLOW_BUILD)/tc_slice/logs
	for corner in slow typ fast; do \
		LEVEL=tc_slice STAGE=views BUILD_DIR=$(FLOW_BUILD)/tc_slice VIEW_CORNER=$$corner \
		PREVIOUS=$(FLOW_BUILD)/tc_slice/$(SLICE_VIEW_STAGE).odb FLOW_SDC_MODE=views \
		SLICE_VIEWS=$(SLICE_VIEWS) $(call pnr_run,flow/views.tcl) \
		> $(FLOW_BUILD)/tc_slice/logs/views_$$corner.log 2>&1 || exit 1; \
	done

tc_slice-views: $(SLICE_LEF) $(SLICE_LIBS)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# A level's final DEF with the layouts of its cells, SRAMs and hardened
# blocks
GDS_TOOL  ?= klayout
gds_srams := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
gds_lefs  := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef $(addsuffix .lef,$(gds_srams)))
gds_cells := $(addprefix $(PLATFORM_DIR)/gds/,sg13g2_stdcell.gds $(addsuffix .gds,$(gds_srams)))

gds_blocks_tc_slice    :=
gds_blocks_mooreite_tc := $(FLOW_BUILD)/tc_slice/final.gds

define gds_rules
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.odb $(gds_blocks_$(1)) flow/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) GDS_DEF=$(FLOW_BUILD)/$(1)/final.def GDS_OUT=$$@ \
	GDS_LEFS="$(strip $(gds_lefs) $(filter %.lef,$(block_inputs_$(1))))" GDS_CELLS="$(gds_cells)" \
	GDS_BLOCKS="$(gds_blocks_$(1))" \
		$(GDS_TOOL) -b -r flow/gds.py > $(FLOW_BUILD)/$(1)/logs/gds.log 2>&1 \
		|| { tail -5 $(FLOW_BUILD)/$(1)/logs/gds.log; exit 1; }

$(1)-gds: $(FLOW_BUILD)/$(1)/final.gds
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call gds_rules,$(level))))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.odb
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_BUILD)/$*.def PICTURE_PNG=$@ \
	PICTURE_LEFS="$(if $(findstring mooreite_tc,$*),$(SLICE_LEF))" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -exit flow/picture.tcl > $@.log 2>&1

PICTURE_TOOL       ?= openroad
PICTURE_RESOLUTION ?= 1.0

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

flow: $(foreach level,$(FLOW_LEVELS),$(level)-flow)

.PHONY: flow FORCE $(foreach level,$(FLOW_LEVELS),$(level)-synth $(level)-flow \
        $(foreach stage,$(FLOW_STAGES),$(level)-$(stage)) $(level)-gds) tc_slice-views
FORCE:
