# ============================================================================
# tools.mk : tool commands for synthesis and layout
# ============================================================================

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck

THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# Versions go into every stage's input hash, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                  sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*
SYNTH_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_SRAM_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# $(call synth_run,LEVEL,NETLIST,RTL FILES,BLACK BOXES,BLOCK LIBS,RESETS)
synth_run = LEVEL=$(1) SYNTH_NETLIST=$(2) RTL_FILES="$(3)" RTL_DIR=$(RTL_DIR) \
	SYNTH_BLACKBOXES="$(4)" SYNTH_RESETS="$(6)" \
	SYNTH_LIBS="$(SYNTH_CELL_LIB) $(SYNTH_SRAM_LIB) $(5)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SDC_FILE=constraints/$(1).sdc FLOW_SDC_MODE=layout THREADS=$(THREADS) \
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef CELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SYNTH) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

FLOW_HOOKS := tools/layout_hooks.tcl

# $(call pnr_run,SCRIPT)
pnr_run = FLOW_HOOKS=$(FLOW_HOOKS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) -threads $(THREADS) -no_splash -exit $(1)

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT) $(FLOW_HOOKS)
