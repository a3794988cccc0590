# ============================================================================
# equiv.mk : layout netlists proved equal to the RTL
# ============================================================================

ifeq ($(FLOW_STAGES),)
$(error tools/equiv.mk must be included after flow/flow.mk)
endif

EQUIV_BUILD    ?= $(FLOW_BUILD)/equiv
EQUIV_STAGE    ?= $(lastword $(FLOW_STAGES))
EQUIV_THREADS  ?= $(THREADS)
EQUIV_WALL_S   ?= 900
EQUIV_LIBS     := $(SYNTH_CELL_LIB) $(SYNTH_SRAM_LIB)
EQUIV_FILES    := tools/equiv.mk tools/equiv/netlist.tcl tools/equiv/check.sh
EQUIV_VERSIONS := $(TOOL_VERSIONS) $(shell $(EQUIV) --version 2>&1 | head -1)

equiv_clocks_tc_slice    := clk
equiv_clocks_mooreite_tc := clk cfg_clk

# The module that a level proves, where it is not named after the level
equiv_top = $(or $(equiv_top_$(1)),$(1))

equiv_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# $(call equiv_stamp,FILES): hash of the files and tool versions into $@
equiv_stamp = mkdir -p $(@D) && { sha1sum $(1); echo "$(EQUIV_VERSIONS)"; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call equiv_job,LEVEL,FOLDER,EXPECTED EXIT)
equiv_job = EQUIV_LEVEL=$(1) EQUIV_TOP=$(call equiv_top,$(1)) EQUIV_DIR=$(2) EQUIV_EXPECT=$(3) EQUIV_CLOCKS="$(equiv_clocks_$(1))" \
	EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	bash tools/equiv/check.sh

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

define equiv_rules
# Netlist of the last stage, and its copy without the scan outputs
$(EQUIV_BUILD)/$(1)/netlist.hash: FORCE $(FLOW_BUILD)/$(1)/$(EQUIV_STAGE).odb
	@$$(call equiv_stamp,$(FLOW_BUILD)/$(1)/$(EQUIV_STAGE).odb tools/equiv/netlist.tcl)

$(FLOW_BUILD)/$(1)/equiv/$(1).v $(EQUIV_BUILD)/$(1)/in/netlist.v &: $(EQUIV_BUILD)/$(1)/netlist.hash
	@mkdir -p $(FLOW_BUILD)/$(1)/equiv $(EQUIV_BUILD)/$(1)/in
	EQUIV_DB=$(FLOW_BUILD)/$(1)/$(EQUIV_STAGE).odb EQUIV_NETLIST=$(FLOW_BUILD)/$(1)/equiv/$(1).v \
	EQUIV_COPY=$(EQUIV_BUILD)/$(1)/in/netlist.v \
		$(PNR) -threads $(EQUIV_THREADS) -no_splash -exit tools/equiv/netlist.tcl \
		> $(EQUIV_BUILD)/$(1)/netlist.log 2>&1 || { tail -20 $(EQUIV_BUILD)/$(1)/netlist.log; exit 1; }

# Reference from the RTL. The top's black boxes are those of its synthesis,
# so each slice is compared at its pins and proved at its own level.
$(EQUIV_BUILD)/$(1)/reference.hash: FORCE
	@$$(call equiv_stamp,designs/$(1).json $$(call equiv_rtl,$(1)) $(EQUIV_LIBS) tools/equiv.mk)

$(EQUIV_BUILD)/$(1)/in/reference.v: $(EQUIV_BUILD)/$(1)/reference.hash
	@mkdir -p $(EQUIV_BUILD)/$(1)/in
	$(SYNTH) ref --top $(call equiv_top,$(1)) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(synth_blackboxes_$(1))) \
		--remove-port scan_out --threads $(EQUIV_THREADS) --findings $(EQUIV_BUILD)/$(1)/findings.txt \
		-o $$@ $$(call equiv_rtl,$(1)) \
		> $(EQUIV_BUILD)/$(1)/reference.log 2>&1 || { tail -20 $(EQUIV_BUILD)/$(1)/reference.log; exit 1; }

# Proof, run again only when the content of its inputs changes
$(EQUIV_BUILD)/$(1)/check.hash: FORCE $(EQUIV_BUILD)/$(1)/in/netlist.v $(EQUIV_BUILD)/$(1)/in/reference.v
	@$$(call equiv_stamp,$(EQUIV_BUILD)/$(1)/in/netlist.v $(EQUIV_BUILD)/$(1)/in/reference.v \
		$(EQUIV_BUILD)/$(1)/in/reference.v.boxes $(EQUIV_FILES))

$(EQUIV_BUILD)/$(1)/pass: $(EQUIV_BUILD)/$(1)/check.hash
	@rm -f $$@
	$$(call equiv_job,$(1),$(EQUIV_BUILD)/$(1),0) > $$@.new && mv $$@.new $$@
	@cat $$@

equiv-$(1): $(EQUIV_BUILD)/$(1)/pass

# The same check on a copy of the netlist with one NAND gate made a NOR
# gate must end in "not equivalent" (exit 1).
equiv-fault-$(1): $(EQUIV_BUILD)/$(1)/in/netlist.v $(EQUIV_BUILD)/$(1)/in/reference.v
	@rm -rf $(EQUIV_BUILD)/$(1)/fault && mkdir -p $(EQUIV_BUILD)/$(1)/fault/in
	cp $(EQUIV_BUILD)/$(1)/in/reference.v $(EQUIV_BUILD)/$(1)/in/reference.v.boxes $(EQUIV_BUILD)/$(1)/fault/in/
	awk '!done && $$$$1 == "sg13g2_nand2_1" { $$$$1 = "sg13g2_nor2_1"; done = 1; print "swapped:", $$$$0 > "/dev/stderr" } \
		{ print } END { exit !done }' $(EQUIV_BUILD)/$(1)/in/netlist.v > $(EQUIV_BUILD)/$(1)/fault/in/netlist.v
	$$(call equiv_job,$(1),$(EQUIV_BUILD)/$(1)/fault,1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call equiv_rules,$(level))))

# ----------------------------------------------------------------------------
# The ECOs
# ----------------------------------------------------------------------------

# The ECO's netlist is proved against the patched RTL, with the slices as
# black boxes as at the top.
equiv_clocks_mooreite_tc_eco     := $(equiv_clocks_mooreite_tc)
equiv_top_mooreite_tc_eco        := mooreite_tc
synth_blackboxes_mooreite_tc_eco := $(synth_blackboxes_mooreite_tc)
$(foreach level,mooreite_tc_eco,$(eval $(call equiv_rules,$(level))))
$(EQUIV_BUILD)/mooreite_tc_eco/reference.hash: $(ECO_BUILD)/rtl/applied

# The status path ECO's netlist, against the RTL with both patches
equiv_clocks_mooreite_tc_eco2     := $(equiv_clocks_mooreite_tc)
equiv_top_mooreite_tc_eco2        := mooreite_tc
synth_blackboxes_mooreite_tc_eco2 := $(synth_blackboxes_mooreite_tc)
$(foreach level,mooreite_tc_eco2,$(eval $(call equiv_rules,$(level))))
$(EQUIV_BUILD)/mooreite_tc_eco2/reference.hash: $(ECO2_BUILD)/rtl/applied

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

equiv: $(foreach level,$(FLOW_LEVELS),equiv-$(level))
equiv-fault: $(foreach level,$(FLOW_LEVELS),equiv-fault-$(level))

.PHONY: equiv equiv-fault $(foreach level,$(FLOW_LEVELS),equiv-$(level) equiv-fault-$(level))
